#!/usr/bin/env python3
import argparse
import re
import sys

SHIFT_DBU = 270            # a moved cell goes five sites east


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a placed DEF with one spare cell missing, moved or unfixed.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cell", default="spare_5_2_nand0")
    parser.add_argument("--fault", required=True, choices=["missing", "moved", "unfixed"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_path) as file:
        lines = file.readlines()

    component = re.compile(r"^(\s*-\s+" + re.escape(args.cell) + r"\s+\S+\s+\+\s+)(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)(.*)$")
    for index, line in enumerate(lines):
        match = component.match(line)
        if match:
            break
    else:
        sys.exit(f"fault_spare_island: no placed {args.cell} in {args.def_path}")
    head, status, x, y, tail = match.groups()

    if args.fault == "missing":
        # The cell goes, with its pins on the nets and one from the component count.
        del lines[index]
        pin = re.compile(r"\(\s*" + re.escape(args.cell) + r"\s+\S+\s*\)\s*")
        lines = [pin.sub("", line) for line in lines]
        lines = [re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", line) for line in lines]
        said = "removed"
    elif args.fault == "moved":
        lines[index] = f"{head}{status} ( {int(x) + SHIFT_DBU} {y} ){tail}\n"
        said = f"moved {SHIFT_DBU} dbu east"
    else:
        lines[index] = f"{head}PLACED ( {x} {y} ){tail}\n"
        said = "made PLACED"

    with open(args.out, "w") as file:
        file.writelines(lines)
    print(f"{args.cell} {said} in {args.out}")


if __name__ == "__main__":
    main()
