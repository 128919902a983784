#!/usr/bin/env python3
# ============================================================================
# run_scan.py  Build and run the scan shift simulation
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

FLOP = re.compile(r"^(SDF|DFF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


# ----------------------------------------------------------------------------
# Netlist contents
# ----------------------------------------------------------------------------
def read_masters(path):
    """Instance count of each master, by module."""
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = modules.setdefault(line.split()[1].split("(")[0], {})
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                current[match.group(1)] = current.get(match.group(1), 0) + 1
    return modules


def flop_count(masters):
    return sum(count for name, count in masters.items() if FLOP.match(name))


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Combinational cells and flops come from the kit's Liberty functions. The
# kit's own Verilog models hold sequential UDPs and specify-block delayed
# signals, which Verilator runs with a race through every clock buffer.
def liberty_models(build):
    models = os.path.join(build, "asap7_cells.v")
    if os.path.exists(models):
        return models
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    commands = []
    for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
        for vt in ("RVT", "LVT", "SLVT"):
            found = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"expected one TT Liberty file for {group} {vt}, found {found}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    commands.append(f"write_verilog -noattr {models}.part")
    subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)
    os.rename(models + ".part", models)
    return models


def extra_models(build, masters):
    """Empty physical cells and the clock gate under each name the netlist uses."""
    with open(os.path.join(HERE, "scan_icg.sv")) as source:
        gate = source.read()
    path = os.path.join(build, "extra_cells.sv")
    with open(path, "w") as out:
        for name in sorted(masters):
            if PHYSICAL.match(name):
                out.write(f"module {name};\nendmodule\n")
            elif name.startswith("ICG") and name != "ICGx1_ASAP7_75t_R":
                out.write(gate.replace("ICGx1_ASAP7_75t_R", name))
    return path


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
def build_bench(build, level, netlists, models):
    command = [
        "verilator", "--binary", "--timing", "-j", str(os.environ.get("SCAN_JOBS", "2")),
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
        "--top-module", "scan_tb", "-Mdir", os.path.join(build, "obj"), "-o", "Vscan_tb",
    ]
    if level == "top":
        command.append("+define+SCAN_TOP")
    command += models
    command += sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.sv")))
    command += netlists
    command.append(os.path.join(HERE, "scan_tb.sv"))
    with open(os.path.join(build, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"scan bench build FAILED, see {build}/build.log")


def run_bench(build, seed, bound):
    log_path = os.path.join(build, "run.log")
    with open(log_path, "w") as log:
        subprocess.run(
            [os.path.join(build, "obj", "Vscan_tb"), f"+verilator+seed+{seed}",
             "+verilator+rand+reset+2", f"+bound={bound}"],
            stdout=log, stderr=subprocess.STDOUT, timeout=600)
    with open(log_path) as log:
        return log.read()


def parse_chains(text):
    chains = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["CHAIN"]:
            chains[int(fields[1])] = {
                "length": int(fields[3]),
                "inverted": fields[5],
                "compared": int(fields[7]),
                "errors": int(fields[9]),
                "unknown": int(fields[11]),
                "result": fields[12],
                "reason": " ".join(fields[13:]),
            }
    return chains


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of cad_port or cad_top")
    parser.add_argument("level", choices=("port", "top"))
    parser.add_argument("port_netlist")
    parser.add_argument("top_netlist", nargs="?")
    parser.add_argument("--build", default="build/scansim/port")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bound", type=int, default=8192)
    parser.add_argument("--expect-fail", type=int, metavar="CHAIN",
                        help="pass only if exactly this chain fails")
    args = parser.parse_args()
    if args.level == "top" and not args.top_netlist:
        parser.error("the top level needs the top netlist as well")

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    netlists = [args.port_netlist] + ([args.top_netlist] if args.level == "top" else [])
    for netlist in netlists:
        if not os.path.exists(netlist):
            sys.exit(f"scan FAIL: netlist {netlist} does not exist")

    # ---- netlists ----
    modules = {}
    for netlist in netlists:
        modules.update(read_masters(netlist))
    used = set()
    for masters in modules.values():
        used.update(masters)
    port_flops = flop_count(modules.get("cad_port", {}))

    # ---- build ----
    start = time.time()
    models = [
        liberty_models(os.path.dirname(build)),
        os.path.join(HERE, "scan_icg.sv"),
        extra_models(build, used),
    ]
    build_bench(build, args.level, netlists, models)
    built = time.time()

    # ---- run ----
    text = run_bench(build, args.seed, args.bound)
    finished = time.time()
    chains = parse_chains(text)
    expected = 36 if args.level == "top" else 8
    problems = []
    if sorted(chains) != list(range(expected)):
        problems.append(f"the bench reported {len(chains)} of {expected} chains")

    # ---- every flop on a chain ----
    groups = []
    if args.level == "top":
        for port in range(4):
            groups.append((f"cad_port u_port{port}", range(8 * port, 8 * port + 8), port_flops))
        groups.append(("cad_top", range(32, 36), flop_count(modules.get("cad_top", {}))))
    else:
        groups.append(("cad_port", range(8), port_flops))
    coverage = []
    for name, members, flops in groups:
        on_chains = sum(max(chains[chain]["length"], 0) for chain in members if chain in chains)
        coverage.append((name, on_chains, flops))
        if on_chains != flops:
            problems.append(f"{name}: {on_chains} chain stages against {flops} flops")

    # ---- report ----
    print(f"netlist {' '.join(netlists)}")
    print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  {'compared':>8}  {'errors':>6}  result")
    for chain in sorted(chains):
        entry = chains[chain]
        print(f"{chain:5d}  {entry['length']:6d}  {entry['inverted']:>8}  {entry['compared']:8d}  "
              f"{entry['errors']:6d}  {entry['result']} {entry['reason']}".rstrip())
    for name, on_chains, flops in coverage:
        print(f"{name}: {on_chains} chain stages, {flops} flops")
    for line in text.splitlines():
        if line.startswith("SCAN CYCLES"):
            print(f"{line.split()[2]} shift cycles")
    print(f"build {built - start:.0f} s, run {finished - built:.1f} s")

    failed = sorted(chain for chain, entry in chains.items() if entry["result"] != "PASS")
    bench_passed = "SCAN PASS" in text and not failed
    if args.expect_fail is not None:
        if not bench_passed and failed == [args.expect_fail]:
            print(f"SCAN BAD PASS: the bench fails on chain {args.expect_fail} alone")
            return 0
        print(f"SCAN BAD FAIL: expected chain {args.expect_fail} alone to fail, failing chains {failed}")
        return 1
    for problem in problems:
        print(f"problem: {problem}")
    if bench_passed and not problems:
        print("SCAN PASS")
        return 0
    print(f"SCAN FAIL chains {failed}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
