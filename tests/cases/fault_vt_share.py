#!/usr/bin/env python3
import argparse
import re
import sys

# Turns LVT and RVT cells of a DEF into their SLVT twins, in order, until the
# SLVT share of the counted cells reaches the given share.
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--share", type=float, required=True)
args = parser.parse_args()

with open(args.def_path) as file:
    lines = file.readlines()

component = re.compile(r"^(\s*- \S+ )(\S+?)_ASAP7_75t_(L|R|SL)(\s)")
counted = [index for index, line in enumerate(lines) if component.match(line) and "TAPCELL" not in line
           and "FILLER" not in line and "DECAP" not in line]
if not counted:
    sys.exit(f"fault_vt_share: no cells in {args.def_path}")
slvt = sum(1 for index in counted if component.match(lines[index])[3] == "SL")
wanted = int(args.share * len(counted)) + 1
swapped = 0
for index in counted:
    if slvt >= wanted:
        break
    found = component.match(lines[index])
    if found[3] != "SL":
        lines[index] = component.sub(lambda m: f"{m[1]}{m[2]}_ASAP7_75t_SL{m[4]}", lines[index], count=1)
        slvt += 1
        swapped += 1
if slvt < wanted:
    sys.exit("fault_vt_share: too few cells to swap")

with open(args.def_path, "w") as file:
    file.writelines(lines)
print(f"fault_vt_share: {swapped} cells made SLVT, {slvt} of {len(counted)}")
