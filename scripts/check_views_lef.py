#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import views_def  # noqa: E402

failures = []


def fail(message):
    failures.append(message)
    print(f"views-check abstract: FAIL: {message}")


def read_lef(path, units):
    """Size, pins {name: {(layer, rect)}}, supply pins and obstructions {layer: [rect]} in DBU."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path} has no MACRO")
    body = macro.group(2)
    dbu = lambda value: round(float(value) * units)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    supply = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        shapes = set()
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, tuple(dbu(v) for v in words[1:5])))
        pins[name] = shapes
        use = re.search(r"USE (\w+) ;", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            supply[name] = use.group(1)
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(dbu(v) for v in words[1:5]))
    return {"size": (dbu(size.group(1)), dbu(size.group(2))) if size else None,
            "pins": pins, "supply": supply, "obstructions": obstructions}


def covered(rects, box):
    """Whether the rectangles cover the box, by a sweep over their x and y edges."""
    xs = sorted({box[0], box[2]} | {v for r in rects for v in (r[0], r[2]) if box[0] < v < box[2]})
    ys = sorted({box[1], box[3]} | {v for r in rects for v in (r[1], r[3]) if box[1] < v < box[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not any(r[0] <= x1 and r[2] >= x2 and r[1] <= y1 and r[3] >= y2 for r in rects):
                return False
    return True


def check_pins(lef, layout):
    def_pins = layout["pins"]
    for name in sorted(set(def_pins) - set(lef["pins"])):
        fail(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(set(lef["pins"]) - set(def_pins)):
        fail(f"pin {name} of the abstract is not in the DEF")
    x1, y1, x2, y2 = layout["die"]
    moved = 0
    for name in sorted(set(def_pins) & set(lef["pins"])):
        if lef["pins"][name] != def_pins[name]:
            moved += 1
            if moved <= 10:
                fail(f"pin {name} differs: abstract {sorted(lef['pins'][name])[:2]}, DEF {sorted(def_pins[name])[:2]}")
        if name in lef["supply"]:
            continue
        for layer, (a, b, c, d) in lef["pins"][name]:
            if not (a == x1 or b == y1 or c == x2 or d == y2):
                fail(f"pin {name} on {layer} does not reach the block's edge")
    if moved > 10:
        fail(f"{moved} pins differ in all")
    return len(def_pins) - moved


def check_reservation(lef, layout, tech):
    die = layout["die"]
    layers = {name for name, (x1, y1, x2, y2) in layout["blockages"] if y1 <= die[1] and y2 >= die[3]}
    if len(layers) != 1:
        fail(f"expected the reserved tracks on one layer of the DEF, found {sorted(layers) or 'none'}")
        return None
    layer = layers.pop()
    info = next(entry for entry in tech if entry["name"] == layer)
    spacing = round(info["spacing"] * layout["units"])
    tracks = views_def.reserved_tracks(layout, layer)
    if not tracks:
        fail(f"the DEF reserves no {layer} track")
        return None
    strips = lef["obstructions"].get(layer, [])
    if not strips:
        fail(f"the abstract has no {layer} obstruction")

    # Each reserved wire and its spacing stay free of obstructions.
    gaps = [(centre - half - spacing, centre + half + spacing) for centre, half in tracks]
    blocked = 0
    for (low, high), (centre, half) in zip(gaps, tracks):
        for x1, y1, x2, y2 in strips:
            if x1 < high and x2 > low and y1 < die[3] and y2 > die[1]:
                blocked += 1
                if blocked <= 10:
                    fail(f"an obstruction covers the reserved {layer} track at x = {centre / layout['units']} um")
                break
    # Everything else on the layer is obstructed over the whole height.
    full = [(x1, x2) for x1, y1, x2, y2 in strips if y1 <= die[1] and y2 >= die[3]]
    edges = sorted(full + [(low, high) for low, high in gaps])
    reach = die[0]
    for x1, x2 in edges:
        if x1 > reach:
            fail(f"{layer} is open outside the reserved tracks from x = {reach / layout['units']} "
                 f"to {x1 / layout['units']} um")
        reach = max(reach, x2)
    if reach < die[2]:
        fail(f"{layer} is open outside the reserved tracks from x = {reach / layout['units']} um to the edge")
    names = [entry["name"] for entry in tech]
    for below in names[:names.index(layer)]:
        if not covered(lef["obstructions"].get(below, []), die):
            fail(f"{below} is not obstructed over the whole block")
    return {"layer": layer, "gaps": gaps, "tracks": tracks}


def check_gds(gds, lyt, layer, gaps, units):
    """No metal of the block on a reserved track in the stream that sign-off checks."""
    import klayout.db as db

    mapping = re.search(rf"'{layer} : (\d+)/(\d+)'", Path(lyt).read_text())
    if not mapping:
        fail(f"{lyt} maps no GDS layer to {layer}")
        return
    number = int(mapping.group(1))
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number:
            metal += db.Region(top.begin_shapes_rec(index))
    scale = layout.dbu * units
    height = top.bbox().top
    tracks = db.Region()
    for low, high in gaps:
        tracks.insert(db.Box(round(low / scale), top.bbox().bottom, round(high / scale), height))
    clash = metal & tracks
    print(f"views-check abstract: {metal.count()} {layer} shapes in {Path(gds).name}, "
          f"{clash.count()} on reserved tracks")
    for box in list(clash.each())[:5]:
        fail(f"block metal on a reserved {layer} track in the GDS at {box.bbox().to_dtype(layout.dbu)}")
    if metal.is_empty():
        fail(f"the GDS has no {layer} metal at all, so the layer map is likely wrong")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True, help="list of the kit's LEFs")
    parser.add_argument("--gds", help="also check the reserved tracks in this stream")
    parser.add_argument("--lyt", help="KLayout technology with the GDS layer map")
    args = parser.parse_args()

    layout = views_def.read_def(args.def_path)
    tech = views_def.read_tech(views_def.tech_lef(args.lefs))
    lef = read_lef(args.lef, layout["units"])
    die = layout["die"]
    if lef["size"] != (die[2] - die[0], die[3] - die[1]):
        fail(f"abstract size {lef['size']} differs from the die {die}")
    matched = check_pins(lef, layout)
    if set(lef["supply"]) != {"VDD", "VSS"}:
        fail(f"supply pins {sorted(lef['supply'])}, expected VDD and VSS")
    reserve = check_reservation(lef, layout, tech)
    if args.gds and reserve:
        check_gds(args.gds, args.lyt, reserve["layer"], reserve["gaps"], layout["units"])
    if reserve:
        print(f"views-check abstract: {matched} of {len(layout['pins'])} pins match the DEF, "
              f"{len(reserve['tracks'])} reserved {reserve['layer']} tracks checked")
    if failures:
        print(f"views-check abstract: fail, {len(failures)} problems")
        sys.exit(1)
    print("views-check abstract: pass")


if __name__ == "__main__":
    main()
