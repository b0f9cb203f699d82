#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import views_def  # noqa: E402


def fail(message):
    sys.exit(f"views_lef: FAIL: {message}")


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def reservation(layout, tech):
    """The reserved layer, its reserved tracks and the gaps that they keep, in DBU."""
    die = layout["die"]
    layers = {name for name, (x1, y1, x2, y2) in layout["blockages"] if y1 <= die[1] and y2 >= die[3]}
    if len(layers) != 1:
        fail(f"expected full-height track blockages on one layer, found {sorted(layers) or 'none'}")
    layer = layers.pop()
    info = next((entry for entry in tech if entry["name"] == layer), None)
    if info is None or info["direction"] != "VERTICAL":
        fail(f"{layer} is no vertical routing layer of the technology")
    tracks = views_def.reserved_tracks(layout, layer)
    start, count, step = layout["tracks"].get((layer, "X"), (None, None, None))
    if step is None:
        fail(f"the DEF has no {layer} tracks")

    # Evenly spread: every reserved track is a routing track, one in every few, over the whole die.
    centres = [centre for centre, half in tracks]
    pitches = {b - a for a, b in zip(centres, centres[1:])}
    if len(pitches) != 1:
        fail(f"reserved {layer} tracks stand at uneven pitches {sorted(pitches)}")
    pitch = pitches.pop()
    if pitch % step:
        fail(f"reserved {layer} pitch {pitch} is no multiple of the track step {step}")
    off_track = [c for c in centres if (c - start) % step]
    if off_track:
        fail(f"{len(off_track)} reserved {layer} blockages lie off the tracks, first at x = {off_track[0]}")
    if centres[0] - die[0] >= pitch or die[2] - centres[-1] > pitch:
        fail(f"reserved {layer} tracks leave an edge of the die uncovered")
    units = layout["units"]
    spacing = round(info["spacing"] * units)
    width = round(info["width"] * units)
    if {half for centre, half in tracks} != {width // 2}:
        fail(f"reserved {layer} blockages are not one wire wide ({width} DBU)")
    # A gap holds the reserved wire and its spacing on both sides, so that the chip's
    # wire on that track keeps its spacing to the obstructions beside it.
    gaps = [(centre - width // 2 - spacing, centre + width // 2 + spacing) for centre in centres]
    return {"layer": layer, "centres": centres, "pitch": pitch, "step": step, "gaps": gaps,
            "spacing": spacing, "width": width}


def obstructions(layout, tech, reserve, supply_layer):
    """{layer: [rects]}: whole die below and above the reserved layer up to the supply
    pins' layer, and strips between the gaps on the reserved layer."""
    x1, y1, x2, y2 = layout["die"]
    names = [entry["name"] for entry in tech]
    reserved_at = names.index(reserve["layer"])
    supply_at = names.index(supply_layer)
    if supply_at <= reserved_at:
        fail(f"supply pins on {supply_layer} lie below the reserved layer {reserve['layer']}")
    shapes = {}
    for name in names[:reserved_at] + names[reserved_at + 1:supply_at]:
        shapes[name] = [(x1, y1, x2, y2)]
    strips = []
    left = x1
    for low, high in reserve["gaps"]:
        if low > left:
            strips.append((left, y1, low, y2))
        left = max(left, high)
    if left < x2:
        strips.append((left, y1, x2, y2))
    shapes[reserve["layer"]] = strips
    return {name: shapes[name] for name in names if name in shapes}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="abstract written by the layout tool")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True, help="list of the kit's LEFs")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = views_def.read_def(args.def_path)
    tech = views_def.read_tech(views_def.tech_lef(args.lefs))
    reserve = reservation(layout, tech)
    units = layout["units"]

    text = Path(args.abstract).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^  OBS\n.*?^  END\n(^END \1\n)", text, re.S | re.M)
    if not macro:
        fail(f"{args.abstract} has no MACRO with obstructions")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2))
    die = layout["die"]
    if not size or (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) != \
            (die[2] - die[0], die[3] - die[1]):
        fail("the abstract's size differs from the DEF's die")
    supply = set(re.findall(r"^  PIN (\S+)\n(?:(?!^  END).)*?USE (?:POWER|GROUND) ;(?:(?!^  END).)*?LAYER (\S+) ;",
                            macro.group(2), re.S | re.M))
    supply_layers = {layer for pin, layer in supply}
    if not supply or len(supply_layers) != 1:
        fail(f"supply pins should lie on one layer, found {sorted(supply) or 'none'}")
    supply_layer = supply_layers.pop()

    header = [
        f"# LEF abstract of slb, from the routed layout ({Path(args.def_path).name}).",
        "# Generated by flow/views_abstract.tcl and scripts/views_lef.py; do not edit by hand.",
        f"# Source commit: {args.commit}",
        f"# One {reserve['layer']} track in {reserve['pitch'] // reserve['step']} is left free for the chip's "
        f"wiring over the block, at x = {microns(reserve['centres'][0], units)} + "
        f"k * {microns(reserve['pitch'], units)} um, k = 0 to {len(reserve['centres']) - 1}.",
        f"# {reserve['layer']} is obstructed between them; the supply pins are straps on {supply_layer}.",
    ]
    body = text[:macro.start()]
    body = "\n".join(line for line in body.splitlines() if not line.startswith("#")) + "\n"
    lines = [f"MACRO {macro.group(1)}", macro.group(2).rstrip("\n"), "  OBS"]
    for layer, rects in obstructions(layout, tech, reserve, supply_layer).items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {' '.join(microns(v, units) for v in rect)} ;" for rect in rects]
    lines += ["  END", macro.group(3).rstrip("\n")]
    tail = text[macro.end():]
    Path(args.out).write_text("\n".join(header) + "\n" + body + "\n".join(lines) + "\n" + tail)
    print(f"views_lef: {args.out}: {len(layout['pins'])} pins, {len(reserve['centres'])} reserved "
          f"{reserve['layer']} tracks at {microns(reserve['pitch'], units)} um")


if __name__ == "__main__":
    main()
