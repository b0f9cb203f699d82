#!/usr/bin/env python3
import argparse
import re
import sys

# Writes a copy of a netlist in which one AND2 becomes an OR2 of the same
# threshold flavour, so that an equivalence check of the copy must fail.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--instance", help="the AND2 to change; default: the first one")
args = parser.parse_args()

with open(args.netlist) as file:
    text = file.read()

cell = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(L|R|SL) (\S+) ", re.M)
for found in cell.finditer(text):
    if args.instance in (None, found[3]):
        break
else:
    sys.exit(f"equiv_gate_swap: no AND2x2 {args.instance or ''} in {args.netlist}")

text = text[:found.start()] + f"{found[1]}OR2x2_ASAP7_75t_{found[2]} {found[3]} " + text[found.end():]
with open(args.out, "w") as file:
    file.write(text)
print(f"equiv_gate_swap: {found[3]} is an OR2x2 in {args.out}")
