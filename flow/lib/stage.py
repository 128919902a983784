#!/usr/bin/env python3
# ============================================================================
# stage.py  Run a flow stage when its inputs' content changes
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(files, variables=(), command=()):
    summary = hashlib.sha256()
    for name in sorted(set(files)):
        summary.update(name.encode())
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                summary.update(block)
    for name in sorted(variables):
        summary.update(f"{name}={os.environ.get(name, '')}".encode())
    summary.update("\0".join(command).encode())
    return summary.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    missing = [name for name in args.inputs if not os.path.isfile(name)]
    if missing:
        sys.exit(f"{args.stamp}: missing inputs {' '.join(missing)}")

    # The stamp holds the inputs' hash and the outputs' hash, so that an output
    # written by anything but this stage also makes the stage run again.
    key = digest(args.inputs, args.env, command)
    built = all(os.path.isfile(name) for name in args.outputs)
    if built and os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().split() == [key, digest(args.outputs)]:
                print(f"{args.stamp}: up to date")
                return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    for folder in {os.path.dirname(args.stamp), os.path.dirname(args.log)}:
        os.makedirs(folder or ".", exist_ok=True)

    # The console gets errors and the stage's own report lines, the log all.
    start = time.time()
    tail = []
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            tail = (tail + [line])[-40:]
            if line.startswith(("ERROR", "[ERROR", "FLOW ")):
                sys.stdout.write(line)
        status = process.wait()
        elapsed = time.time() - start
        log.write(f"stage time {elapsed:.1f} s, exit {status}\n")
    print(f"{args.stamp}: {elapsed:.1f} s, exit {status}, log {args.log}")
    if status != 0:
        sys.stdout.writelines(tail)
        sys.exit(status)

    absent = [name for name in args.outputs if not os.path.isfile(name)]
    if absent:
        sys.exit(f"{args.stamp}: the stage wrote no {' '.join(absent)}")
    with open(args.stamp, "w") as handle:
        handle.write(f"{key}\n{digest(args.outputs)}\n")


if __name__ == "__main__":
    main()
