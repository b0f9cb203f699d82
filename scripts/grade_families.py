#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from grade_start_table import FAMILIES, family_of


def fail(message):
    print(f"grade families: FAIL, {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0] != "endpoint\tslack_ps":
        fail(f"{path} does not start with the header 'endpoint<TAB>slack_ps'")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        try:
            slacks[words[0]] = float(words[1])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        if len(words) != 2:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if not slacks:
        fail(f"no endpoints in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slacks", help="setup slack of every endpoint (extracted_slack.tsv)")
    parser.add_argument("--under-ps", type=float, default=50.0, help="endpoints under this slack are counted")
    args = parser.parse_args()

    slacks = read_slacks(args.slacks)
    families = {name: [] for name, _, _ in FAMILIES}
    for endpoint, slack in slacks.items():
        families[family_of(endpoint)].append((slack, endpoint))

    print(f"{len(slacks)} endpoints timed, worst {min(slacks.values()):.1f} ps")
    print(f"{'family':<28}{'endpoints':>10}{'worst ps':>10}{'under':>8}   worst endpoint")
    for name, _, _ in FAMILIES:
        rows = sorted(families[name])
        if not rows:
            print(f"{name:<28}{0:>10}{'-':>10}{0:>8}")
            continue
        under = sum(1 for slack, _ in rows if slack < args.under_ps)
        print(f"{name:<28}{len(rows):>10}{rows[0][0]:>10.1f}{under:>8}   {rows[0][1]}")


if __name__ == "__main__":
    main()
