#!/usr/bin/env python3
# ============================================================================
# make_broken.py  Copy a partition netlist with one open chain link
# ============================================================================

import argparse
import re
import sys

STATEMENT = re.compile(r"^ (\w+) (\\\S+ |[A-Za-z_]\S*)\s*\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"^(SDF|DFF)")


def read_instances(text):
    instances = []
    loads = {}
    for match in STATEMENT.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        index = len(instances)
        instances.append({"master": match.group(1), "name": match.group(2).strip(),
                          "pins": pins, "span": match.span(3)})
        for pin, net in pins.items():
            loads.setdefault(net, []).append((index, pin))
    return instances, loads


def next_element(instances, loads, net, depth=0):
    """The scan element whose scan input the net reaches, through buffers."""
    for index, pin in loads.get(net, []):
        instance = instances[index]
        if FLOP.match(instance["master"]) and pin == "SI":
            return index, pin, index
        if instance["name"].endswith("_scan_mux") and pin == "A2":
            for flop, flop_pin in loads.get(instance["pins"]["Y"], []):
                if flop_pin == "D" and FLOP.match(instances[flop]["master"]):
                    return index, pin, flop
    if depth < 8:
        for index, pin in loads.get(net, []):
            instance = instances[index]
            if set(instance["pins"]) == {pin, "Y"}:
                found = next_element(instances, loads, instance["pins"]["Y"], depth + 1)
                if found:
                    return found
    return None


def main():
    parser = argparse.ArgumentParser(description="Tie one scan input of a chain low")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    instances, loads = read_instances(text)

    # ---- walk the chain ----
    chain = []
    net = f"scan_in[{args.chain}]"
    while True:
        found = next_element(instances, loads, net)
        if not found:
            break
        chain.append(found)
        net = instances[found[2]]["pins"]["QN"]
        if len(chain) > len(instances):
            sys.exit("chain walk does not end")
    if len(chain) < 2:
        sys.exit(f"chain {args.chain} has {len(chain)} elements in {args.netlist}")

    # ---- open the link into the middle element ----
    element, pin, flop = chain[len(chain) // 2]
    start, end = instances[element]["span"]
    body = text[start:end]
    opened = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", body, count=1)
    with open(args.output, "w") as out:
        out.write(text[:start] + opened + text[end:])
    print(f"chain {args.chain}: {len(chain)} elements, scan input {pin} of "
          f"{instances[element]['name']} (element {len(chain) // 2}) tied low")


if __name__ == "__main__":
    main()
