#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--fault", choices=["moved_pin", "track_obstruction"], required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin", default="in_data[0]")
args = parser.parse_args()

text = Path(args.lef).read_text()
if args.fault == "moved_pin":
    # One M4 track (48 nm) up the west edge.
    pin = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}$", text, re.S | re.M)
    if not pin:
        sys.exit(f"no pin {args.pin} in {args.lef}")
    def move(rect):
        x1, y1, x2, y2 = (float(v) for v in rect.group(1).split())
        return f"RECT {x1:g} {y1 + 0.048:.3f} {x2:g} {y2 + 0.048:.3f} ;"
    moved = re.sub(r"RECT ([-\d. ]+?) ;", move, pin.group(0))
    text = text[:pin.start()] + moved + text[pin.end():]
else:
    # An obstruction strip widened over the reserved track to its right, half way across the block.
    strips = list(re.finditer(r"^    LAYER M7 ;\n((?:      RECT .*\n)+)", text, re.M))
    if len(strips) != 1:
        sys.exit(f"expected one M7 obstruction list in {args.lef}")
    rects = strips[0].group(1).splitlines()
    middle = len(rects) // 2
    x1, y1, x2, y2 = (float(v) for v in rects[middle].split()[1:5])
    following = float(rects[middle + 1].split()[1])
    rects[middle] = f"      RECT {x1:g} {y1:g} {following:g} {y2:g} ;"
    text = text[:strips[0].start(1)] + "\n".join(rects) + "\n" + text[strips[0].end(1):]
Path(args.out).write_text(text)
print(f"planted {args.fault} in {args.out}")
