#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", default="u_egress.queue_count_q[0]")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    args = parser.parse_args()

    with open(args.netlist) as file:
        netlist = file.read()

    # The register's cell carries the name that synthesis gave it, with a suffix
    # for the flop kind ($_SDFF_PP0_ and the like).
    head = re.compile(r"^([ \t]*)\w+\s+\\" + re.escape(args.register) + r"\$\S*\s+\(", re.M)
    found = list(head.finditer(netlist))
    if len(found) != 1:
        sys.exit(f"fault_reset_hold: {len(found)} cells for {args.register} in {args.netlist}")
    start = found[0].start()
    end = netlist.index(");", start) + 2
    cell = netlist[start:end]
    output = re.search(r"\.QN\(([^()]*)\)", cell)
    if not output or len(re.findall(r"\.D\(", cell)) != 1:
        sys.exit(f"fault_reset_hold: {args.register} is no flop with D and QN")

    # HOLD
    # D takes the inverse of QN, so the register keeps whatever it started with
    # and neither the reset nor the logic ahead of it reaches it.
    held = "fault_hold_d"
    cell = re.sub(r"\.D\([^()]*\)", f".D({held})", cell)
    hold = (f"{found[0].group(1)}wire {held};\n"
            f"{found[0].group(1)}{args.inverter} fault_hold (.A({output.group(1)}), .Y({held}));\n")

    with open(args.netlist, "w") as file:
        file.write(netlist[:start] + hold + cell + netlist[end:])
    print(f"{args.register} holds its start-up value in {args.netlist}")


if __name__ == "__main__":
    main()
