#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    with open(args.netlist) as file:
        netlist = file.read()

    # The gate is found by its RTL instance name, which the layout keeps.
    gate = re.compile(r"^\s*AND2\w+\s+\\g_scan_out\[%d\]\.u_scan_gate\.u_and\s+\(" % args.chain, re.M)
    found = list(gate.finditer(netlist))
    if len(found) != 1:
        sys.exit(f"fault_scan_gate_test_mode: {len(found)} scan output gates of chain {args.chain} in {args.netlist}")
    start = found[0].start()
    end = netlist.index(");", found[0].end()) + 2
    instance, count = re.subn(r"\.B\(([^()]*)\)", ".B(1'b0)", netlist[start:end])
    if count != 1:
        sys.exit(f"fault_scan_gate_test_mode: the gate of chain {args.chain} has {count} B pins")

    with open(args.netlist, "w") as file:
        file.write(netlist[:start] + instance + netlist[end:])
    print(f"test_mode input of the scan output gate of chain {args.chain} tied to 0 in {args.netlist}")


if __name__ == "__main__":
    main()
