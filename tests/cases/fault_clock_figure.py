#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--kind", default="macro_clock")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--figure", default="offset_max_ps")
    parser.add_argument("--value", default="55.0")
    args = parser.parse_args()

    with open(args.log) as file:
        lines = file.readlines()

    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:4] != [args.kind, args.clock, "corner", args.corner]:
            continue
        if args.figure not in words[4::2]:
            sys.exit(f"fault_clock_figure: no {args.figure} in: {line.strip()}")
        position = words.index(args.figure, 4) + 1
        words[position] = args.value
        lines[index] = " ".join(words) + "\n"
        changed += 1
    if changed != 1:
        sys.exit(f"fault_clock_figure: {changed} lines of {args.kind} {args.clock} at {args.corner} in {args.log}")

    with open(args.log, "w") as file:
        file.writelines(lines)
    print(f"{args.kind} {args.clock} {args.corner}: {args.figure} set to {args.value} in {args.log}")


if __name__ == "__main__":
    main()
