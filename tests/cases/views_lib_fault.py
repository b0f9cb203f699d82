#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin", default="in_data[7]")
parser.add_argument("--kind", default="setup_rising")
parser.add_argument("--shift", type=float, default=-20.0)
args = parser.parse_args()

text = Path(args.lib).read_text()
pin = re.search(rf'^\s*pin\("{re.escape(args.pin)}"\) \{{\n.*?^    \}}$', text, re.S | re.M)
if not pin:
    sys.exit(f"no pin {args.pin} in {args.lib}")
arc = re.search(rf"timing\(\) \{{\n(?:(?!timing\(\)).)*?timing_type : {args.kind};.*?\n      \}}", pin.group(0), re.S)
if not arc:
    sys.exit(f"pin {args.pin} has no {args.kind} arc")


def shift(values):
    numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda n: f"{float(n.group(0)) + args.shift:g}", values.group(1))
    return f"values({numbers})"


moved = re.sub(r"values\((.*?)\)", shift, arc.group(0), flags=re.S)
start = pin.start() + arc.start()
text = text[:start] + moved + text[start + len(arc.group(0)):]
Path(args.out).write_text(text)
print(f"moved the {args.kind} arc of {args.pin} by {args.shift:g} ps in {args.out}")
