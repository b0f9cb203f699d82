#!/usr/bin/env python3
import argparse
import re
import sys

MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--master", default="fakeram_256x64")
    parser.add_argument("--orient", default="N", choices=sorted(MIRROR))
    args = parser.parse_args()

    with open(args.def_path) as file:
        lines = file.readlines()

    # The first SRAM in that orientation is mirrored about its vertical axis, in place.
    component = re.compile(r"^(\s*-\s+(\S+)\s+" + re.escape(args.master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)"
                           + re.escape(args.orient) + r"(\s*;.*)$")
    for index, line in enumerate(lines):
        match = component.match(line)
        if match:
            lines[index] = f"{match.group(1)}{MIRROR[args.orient]}{match.group(3)}\n"
            break
    else:
        sys.exit(f"fault_sram_turned: no {args.master} in {args.orient} in {args.def_path}")

    with open(args.def_path, "w") as file:
        file.writelines(lines)
    print(f"{match.group(2)} turned from {args.orient} to {MIRROR[args.orient]} in {args.def_path}")


if __name__ == "__main__":
    main()
