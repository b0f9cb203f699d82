#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDF\w+\s+(\\\S+|\S+)\s+\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--value", choices=["0", "1"], default="0")
    args = parser.parse_args()

    with open(args.netlist) as file:
        netlist = file.read()

    # The flop is found in the netlist alone, so that the chain list can change its form.
    flops = list(SCAN_FLOP.finditer(netlist))
    if not flops:
        sys.exit(f"fault_scan_stuck: no scan flop in {args.netlist}")
    flop = flops[len(flops) // 2]
    end = netlist.index(");", flop.end()) + 2
    instance, count = re.subn(r"\.SI\(([^()]*)\)", f".SI(1'b{args.value})", netlist[flop.start():end])
    if count != 1:
        sys.exit(f"fault_scan_stuck: {flop.group(1)} has {count} scan inputs")

    with open(args.netlist, "w") as file:
        file.write(netlist[:flop.start()] + instance + netlist[end:])
    print(f"scan input of {flop.group(1)} tied to {args.value} in {args.netlist}")


if __name__ == "__main__":
    main()
