#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--add-ps", type=float, default=50.0)
    args = parser.parse_args()

    with open(args.record) as file:
        lines = file.readlines()

    # Every endpoint of the record is made more optimistic by the same amount,
    # as a stage that timed the wrong corner would record it.
    changed = 0
    header = False
    for index, line in enumerate(lines):
        if line.startswith("#") or not line.strip():
            continue
        if line.rstrip("\n") == "endpoint\tslack_ps":
            header = True
            continue
        words = line.rstrip("\n").split("\t")
        if not header or len(words) != 2:
            sys.exit(f"fault_stage_record: unparsed line in {args.record}: {line.strip()[:80]}")
        lines[index] = f"{words[0]}\t{float(words[1]) + args.add_ps:.2f}\n"
        changed += 1
    if not changed:
        sys.exit(f"fault_stage_record: no endpoints in {args.record}")

    with open(args.record, "w") as file:
        file.writelines(lines)
    print(f"{changed} endpoints of {args.record} raised by {args.add_ps:.1f} ps")


if __name__ == "__main__":
    main()
