#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

KEEP = ("views sdc:", "Warning", "  ")


def figures(path):
    lines = [line for line in Path(path).read_text().splitlines() if line.startswith(KEEP)]
    if not any(line.startswith("views sdc: min at") for line in lines):
        print(f"views-check sdc: FAIL: the timing in {path} did not finish")
        sys.exit(1)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--mode", required=True)
parser.add_argument("--signoff", required=True, help="log of the timing under the sign-off constraints")
parser.add_argument("--view", required=True, help="log of the timing under the resolved constraints")
args = parser.parse_args()

signoff = figures(args.signoff)
view = figures(args.view)
differ = [(a, b) for a, b in zip(signoff, view) if a != b]
if len(signoff) != len(view) or differ:
    for a, b in differ[:10]:
        print(f"views-check sdc: FAIL: {args.mode}: sign-off '{a.strip()}', view '{b.strip()}'")
    if len(signoff) != len(view):
        print(f"views-check sdc: FAIL: {args.mode}: {len(signoff)} lines of sign-off timing, {len(view)} of the view's")
    print(f"views-check sdc: {args.mode}: fail, the resolved constraints time the block otherwise")
    sys.exit(1)
print(f"views-check sdc: {args.mode}: pass, {len(view)} figures and warnings as sign-off's")
