#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the routed layout")
    parser.add_argument("--cells", required=True, help="cell classes of the technology set-up")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.cells) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    physical = {row["cell"] for row in rows if row["library"] == "physical"}
    scan_flops = {row["cell"] for row in rows if row["group"] == "scan_flop"}
    if not physical or not scan_flops:
        sys.exit(f"views_netlist: FAIL: {args.cells} names no physical-only cells or no scan flops")

    # Statements end with a semicolon; an instance starts with its cell's name.
    text = Path(args.netlist).read_text()
    kept = []
    removed = Counter()
    used = Counter()
    for statement in re.split(r"(?<=;)\n", text):
        cell = re.match(r"\s*(\S+)\s+\S+\s*\(", statement)
        if cell and cell.group(1) in physical:
            removed[cell.group(1)] += 1
            continue
        if cell and cell.group(1) != "module":
            used[cell.group(1)] += 1
        kept.append(statement)

    scan = sum(count for cell, count in used.items() if cell in scan_flops)
    ports = re.search(r"module slb \(([^)]*)\)", text)
    missing = [name for name in ("scan_en", "scan_in", "scan_out")
               if not ports or not re.search(rf"\b{name}\b", ports.group(1))]
    if missing or scan == 0:
        sys.exit(f"views_netlist: FAIL: no scan in {args.netlist} (ports missing: {missing}, scan flops: {scan})")
    Path(args.out).write_text("\n".join(kept))
    print(f"views_netlist: {args.out}: {sum(used.values())} cells, {scan} scan flops, "
          f"{sum(removed.values())} physical-only cells left out")


if __name__ == "__main__":
    main()
