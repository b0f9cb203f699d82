import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the placed block with its SRAMs, cell band, pins and supply straps.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True, help="file listing the LEFs, technology first")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("--strap-pairs", type=int, default=4, help="M9 strap pairs drawn at the middle of the block")
parser.add_argument("--title", default="slb after detailed placement", help="start of the caption")
parser.add_argument("--mark", help="cells whose name matches this regular expression are drawn as large markers")
parser.add_argument("--mark-label", default="marked cells", help="legend entry of the marked cells")
args = parser.parse_args()

TAP_CELLS = re.compile(r"^TAPCELL")
FILL_CELLS = re.compile(r"^(FILLER|FILL|DECAP)")


def compress(names):
    """Bus bits as name[hi:lo] where they run on, in the order first seen."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    words = []
    for base, bits in buses.items():
        if bits == [None]:
            words.append(base)
            continue
        bits = sorted(bits)
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts = [f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs)]
        words.append(f"{base}[{','.join(parts)}]")
    return words


# LEF SIZES AND SRAM PIN EDGE
with open(args.lefs) as file:
    lef_files = [line.split("#")[0].strip() for line in file if line.split("#")[0].strip()]
sizes = {}
signal_pins = {}
for path in lef_files:
    with open(path) as file:
        lef = file.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", lef, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            rects = []
            for _, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body):
                    rects.append([float(value) for value in rect])
            signal_pins[name] = rects

# DEF
die = None
rows = []
components = []
pins = {}
blockages = []
m7_tracks = None
section = None
pin_name = None
pin_rects = []
with open(args.def_file) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
            die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
        elif words[0] == "TRACKS" and words[-2] == "M7" and words[1] == "X":
            m7_tracks = (float(words[2]) / dbu, float(words[6]) / dbu)
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = line.index("(")
            location = line[place:].split()
            components.append((words[1].replace("\\", ""), words[2],
                               float(location[1]) / dbu, float(location[2]) / dbu, location[4]))
        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1]
                pin_rects = []
            elif words[:2] == ["+", "LAYER"]:
                numbers = [float(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
                pin_rects.append((words[2], numbers))
            elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                x, y = float(words[3]) / dbu, float(words[4]) / dbu
                if words[6] != "N":
                    sys.exit(f"picture: pin {pin_name} has orientation {words[6]}, only N is drawn")
                for layer, (x1, y1, x2, y2) in pin_rects:
                    pins.setdefault(pin_name, []).append((layer, db.DBox(x + x1, y + y1, x + x2, y + y2)))
        elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"] and words[2] == "M7":
            numbers = [float(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
            blockages.append(db.DBox(*numbers))

if die is None or not rows or not components or not pins or not m7_tracks or len(blockages) < 2:
    sys.exit("picture: the DEF lacks the die, rows, components, pins, M7 tracks or M7 reservations")
missing = sorted({master for _, master, *_ in components} - set(sizes))
if missing:
    sys.exit(f"picture: no LEF size for {', '.join(missing[:5])}")

# SCALE
# The bitmap font keeps its pixel size, so margins and label spacing are set in pixels
# and turned into microns of the die.
side_margin = 178
scale = (args.width - 2 * side_margin) / die.width()


def um(pixels):
    return pixels / scale


line_step = um(16)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return top.shapes(layers[name])


def text(layer, string, x, y, halign=0, valign=1):
    item = db.DText(string, db.DTrans(db.DVector(x, y)))
    item.halign = halign
    item.valign = valign
    shapes(layer).insert(item)


def text_lines(layer, lines, x, y, halign=0):
    """Lines centred on y."""
    for index, line in enumerate(lines):
        text(layer, line, x, y + ((len(lines) - 1) / 2 - index) * line_step, halign, 1)


# DIE AND BAND
shapes("die_fill").insert(die)
shapes("die_edge").insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.left, die.top),
                                    db.DPoint(die.right, die.top), db.DPoint(die.right, die.bottom),
                                    db.DPoint(die.left, die.bottom)], um(2)))

row_ys = sorted({y for _, y, _ in rows})
row_height = min((upper - lower for lower, upper in zip(row_ys, row_ys[1:])), default=0.27)
band = db.DBox()
for x1, y, x2 in rows:
    band += db.DBox(x1, y, x2, y + row_height)
shapes("band").insert(band)

# CELLS AND SRAMS
logic_count = 0
tap_count = 0
macros = []
marked = []
mark_pattern = re.compile(args.mark) if args.mark else None
for name, master, x, y, orient in components:
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if master in signal_pins:
        macros.append((name, master, box, orient))
    elif TAP_CELLS.match(master):
        tap_count += 1
    elif FILL_CELLS.match(master):
        continue
    else:
        logic_count += 1
        shapes("cells").insert(box)
        if mark_pattern and mark_pattern.search(name):
            marked.append(box)

# Marked cells are under a micron wide, so each is drawn as a square of fixed
# pixel size on its centre.
for box in marked:
    centre = box.center()
    shapes("marked").insert(db.DBox(centre.x - um(5), centre.y - um(5), centre.x + um(5), centre.y + um(5)))
if mark_pattern and not marked:
    sys.exit(f"picture: no cell matches {args.mark}")

table_count = 0
ring_count = 0
for name, master, box, orient in macros:
    width, height = sizes[master]
    edge = db.DBox()
    for x1, y1, x2, y2 in signal_pins[master]:
        edge += db.DBox(x1, y1, x2, y2)
    mirror_x = orient in ("S", "FN")
    mirror_y = orient in ("S", "FS")
    x1 = width - edge.right if mirror_x else edge.left
    x2 = width - edge.left if mirror_x else edge.right
    y1 = height - edge.top if mirror_y else edge.bottom
    y2 = height - edge.bottom if mirror_y else edge.top
    if x1 < width / 2:
        x2 = x1 + um(2)
    else:
        x1 = x2 - um(2)
    shapes("sram_pins").insert(db.DBox(box.left + x1, box.bottom + y1, box.left + x2, box.bottom + y2))

    # label clear of the pin edge
    shift = um(1) if x1 < width / 2 else -um(1)
    table = re.search(r"g_bank\[(\d+)\]\.g_way\[(\d+)\]", name)
    ring = re.search(r"g_ring\[(\d+)\]", name)
    if table:
        table_count += 1
        shapes("sram_table").insert(box)
        text_lines("sram_text", [f"bank {table.group(1)}", f"way {table.group(2)}"], box.center().x + shift, box.center().y, 1)
    elif ring:
        ring_count += 1
        shapes("sram_ring").insert(box)
        text_lines("sram_text", [f"ring {ring.group(1)}"], box.center().x + shift, box.center().y, 1)
    else:
        shapes("sram_table").insert(box)

# SUPPLY STRAPS
# Only the pairs nearest the die's middle are drawn, where they fill the middle pin
# channel; drawn all over they would hide the block.
straps = []
for name in ("VDD", "VSS"):
    for layer, box in pins.get(name, []):
        if layer == "M9":
            straps.append((abs(box.center().x - die.center().x), name, box))
straps.sort(key=lambda strap: strap[0])
drawn_straps = straps[:2 * args.strap_pairs]
strap_window = db.DBox()
for _, name, box in drawn_straps:
    shapes(f"m9_{name.lower()}").insert(box)
    strap_window += box
vdd_centres = sorted(box.center().x for _, name, box in straps if name == "VDD")
strap_pitch = vdd_centres[1] - vdd_centres[0] if len(vdd_centres) > 1 else 0.0
strap_width = straps[0][2].width() if straps else 0.0

# PINS BY EDGE
groups = [
    ("pin_data_in", re.compile(r"in_")),
    ("pin_data_out", re.compile(r"out_")),
    ("pin_clock", re.compile(r"clk_")),
    ("pin_control", re.compile(r"rst_|scan_en|test_mode")),
    ("pin_scan", re.compile(r"scan_(in|out)")),
]
tick = um(8)
edges = {"west": [], "east": [], "south": [], "north": []}
for name, rects in pins.items():
    if name in ("VDD", "VSS"):
        continue
    group = next((layer for layer, pattern in groups if pattern.match(name)), "pin_control")
    for layer_name, box in rects:
        distances = {"west": box.left - die.left, "east": die.right - box.right,
                     "south": box.bottom - die.bottom, "north": die.top - box.top}
        edge = min(distances, key=distances.get)
        centre = box.center()
        if edge in ("west", "east"):
            x = die.left if edge == "west" else die.right
            direction = -1 if edge == "west" else 1
            mark = db.DBox(x, centre.y - 0.12, x + direction * tick, centre.y + 0.12)
            edges[edge].append((centre.y, name, layer_name))
        else:
            y = die.bottom if edge == "south" else die.top
            direction = -1 if edge == "south" else 1
            length = 2 * tick if group == "pin_clock" else tick
            mark = db.DBox(centre.x - um(1.5), y, centre.x + um(1.5), y + direction * length)
            edges[edge].append((centre.x, name, layer_name))
        shapes(group).insert(mark)
if edges["north"]:
    sys.exit("picture: pins on the north edge are not labelled")

for edge in ("west", "east"):
    if not edges[edge]:
        continue
    positions = [position for position, _, _ in edges[edge]]
    names = sorted((name for _, name, _ in edges[edge]), key=lambda name: (re.sub(r"\[\d+\]", "", name), name))
    low, high = min(positions), max(positions)
    bracket = die.left - tick - um(3) if edge == "west" else die.right + tick + um(3)
    shapes("pin_bracket").insert(db.DPath([db.DPoint(bracket, low), db.DPoint(bracket, high)], um(1.5)))
    layer_names = " ".join(sorted({layer_name for _, _, layer_name in edges[edge]}))
    lines = compress(names) + [f"{len(names)} pins, {layer_names}"]
    x = bracket - um(4) if edge == "west" else bracket + um(4)
    text_lines("pin_text", lines, x, (low + high) / 2, 2 if edge == "west" else 0)

# South pins stand in groups, one in each pin channel of an SRAM pair.
clusters = []
for position, name, layer_name in sorted(edges["south"]):
    if clusters and position - clusters[-1][-1][0] < 12.0:
        clusters[-1].append((position, name, layer_name))
    else:
        clusters.append([(position, name, layer_name)])
order = ["clk_", "rst_", "scan_en", "test_mode", "scan_in", "scan_out", ""]
south_lines = 0
for cluster in clusters:
    centre = sum(position for position, _, _ in cluster) / len(cluster)
    names = sorted((name for _, name, _ in cluster),
                   key=lambda name: (next(index for index, prefix in enumerate(order) if name.startswith(prefix)), name))
    lines = compress(names)
    south_lines = max(south_lines, len(lines))
    for index, line in enumerate(lines):
        text("pin_text", line, centre, die.bottom - 2 * tick - um(10) - index * line_step, 1, 1)
south_layers = " ".join(sorted({layer_name for _, _, layer_name in edges["south"]}))

# LEGEND
legend_top = die.bottom - 2 * tick - um(10) - (south_lines + 1) * line_step
legend_left = die.left - um(side_margin - 20)
column_width = (die.width() + 2 * um(side_margin - 20)) / 3
swatch = um(22)
entries = [
    [
        ("sram_table", f"table SRAM ({table_count})"),
        ("sram_ring", f"ring SRAM ({ring_count})"),
        ("sram_pins", "SRAM signal pin edge"),
        ("cells", f"logic cells ({logic_count:,})"),
        ("band", "standard-cell rows"),
    ],
    [
        ("pin_data_in", f"inputs, west ({len(edges['west'])})"),
        ("pin_data_out", f"outputs, east ({len(edges['east'])})"),
        ("pin_clock", "clocks, south (long tick)"),
        ("pin_control", "resets and test, south"),
        ("pin_scan", f"scan chains, south ({south_layers})"),
    ] + ([("marked", f"{args.mark_label} ({len(marked)}), enlarged")] if marked else []),
    [
        ("m9_vdd", "M9 VDD strap"),
        ("m9_vss", "M9 VSS strap"),
    ],
]
for column, column_entries in enumerate(entries):
    x = legend_left + column * column_width
    for row, (layer, caption) in enumerate(column_entries):
        y = legend_top - row * line_step * 1.25
        shapes(layer).insert(db.DBox(x, y - um(5), x + swatch, y + um(5)))
        text("legend_text", caption, x + swatch + um(8), y, 0, 1)

x = legend_left + 2 * column_width
notes = [
    f"{strap_width:.1f} um, one pair every {strap_pitch:.3f} um",
    f"across the block; drawn over",
    f"x = {strap_window.left:.1f} to {strap_window.right:.1f} um only",
]
for index, line in enumerate(notes):
    text("legend_text", line, x + swatch + um(8), legend_top - (2.25 + index) * line_step, 0, 1)

# M7 close-up of the first tracks from the die's west edge
reserved_pitch = blockages[1].center().x - blockages[0].center().x
m7_width = blockages[0].width()
zoom_span = 3 * reserved_pitch
zoom = um(330) / zoom_span
zoom_top = legend_top - 7.4 * line_step
zoom_box = db.DBox(x, zoom_top - um(36), x + zoom_span * zoom, zoom_top)
shapes("zoom_frame").insert(zoom_box)
offset, step = m7_tracks
track = die.left + offset
while track < die.left + zoom_span:
    centre = zoom_box.left + (track - die.left) * zoom
    half_width = m7_width / 2 * zoom
    shapes("m7_track").insert(db.DBox(centre - half_width, zoom_box.bottom, centre + half_width, zoom_box.top))
    track += step
for box in blockages:
    if box.left < die.left + zoom_span:
        shapes("m7_reserved").insert(db.DBox(zoom_box.left + (box.left - die.left) * zoom, zoom_box.bottom,
                                             zoom_box.left + (box.right - die.left) * zoom, zoom_box.top))
text("legend_text", f"M7 tracks (grey), first {zoom_span:.3f} um enlarged;", x, zoom_top + line_step * 1.7, 0, 1)
text("legend_text", f"reserved (red), one in {round(reserved_pitch / m7_tracks[1])} tracks", x, zoom_top + line_step * 0.7, 0, 1)
text("legend_text", f"{len(blockages):,} reserved, each over the die height", x, zoom_box.bottom - line_step * 0.7, 0, 1)

# Scale bar and caption
scale_y = legend_top - 5.5 * line_step * 1.25
shapes("scale").insert(db.DBox(legend_left, scale_y - um(1.5), legend_left + 50.0, scale_y + um(1.5)))
text("legend_text", "50 um", legend_left + 50.0 + um(8), scale_y, 0, 1)
caption_top = zoom_box.bottom - 2.2 * line_step
caption = [
    f"{args.title}: die {die.width():.3f} x {die.height():.3f} um, {len(macros)} SRAMs, "
    f"{logic_count:,} logic and {tap_count:,} tap cells",
    f"drawn by flow/picture.py from {args.def_file}",
]
for index, line in enumerate(caption):
    text("caption_text", line, legend_left, caption_top - index * line_step, 0, 1)

# COLOURS
# fill, frame, stipple (0 solid, 5 hatched), frame width
styles = {
    "die_fill": (0xf4f4f4, 0xf4f4f4, 0, 1),
    "band": (0xfbeecb, 0xfbeecb, 0, 1),
    "cells": (0xaab4c0, 0xaab4c0, 0, 1),
    "sram_table": (0x5b7fb0, 0x2c4770, 0, 1),
    "sram_ring": (0x5e9e6a, 0x2f5d37, 0, 1),
    "sram_pins": (0x1c2a40, 0x1c2a40, 0, 1),
    "m9_vdd": (0xd7301f, 0xd7301f, 5, 1),
    "m9_vss": (0x333333, 0x333333, 5, 1),
    "die_edge": (0x000000, 0x000000, 0, 1),
    "pin_data_in": (0x1f78b4, 0x1f78b4, 0, 1),
    "pin_data_out": (0xe66101, 0xe66101, 0, 1),
    "pin_clock": (0xd7191c, 0xd7191c, 0, 1),
    "pin_control": (0x7b3294, 0x7b3294, 0, 1),
    "pin_scan": (0x1a9641, 0x1a9641, 0, 1),
    "pin_bracket": (0x666666, 0x666666, 0, 1),
    "zoom_frame": (0xffffff, 0x666666, 0, 1),
    "m7_track": (0xb0b0b0, 0xb0b0b0, 0, 1),
    "m7_reserved": (0xd7191c, 0xd7191c, 0, 1),
    "scale": (0x000000, 0x000000, 0, 1),
    "marked": (0xe7298a, 0x67000d, 0, 1),
    "sram_text": (0xffffff, 0xffffff, 0, 0),
    "pin_text": (0x222222, 0x222222, 0, 0),
    "legend_text": (0x222222, 0x222222, 0, 0),
    "caption_text": (0x444444, 0x444444, 0, 0),
}
unstyled = sorted(set(layers) - set(styles))
if unstyled:
    sys.exit(f"picture: no style for {', '.join(unstyled)}")

# IMAGE
view = lay.LayoutView()
view.show_layout(layout, False)
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                   ("default-font-size", "1"), ("apply-text-trans", "false"), ("text-lazy-rendering", "false")]:
    view.set_config(key, value)
view.clear_layers()
for name, (fill, frame, stipple, width) in styles.items():
    if name not in layers:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = stipple
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = db.DBox(die.left - um(side_margin), caption_top - len(caption) * line_step,
                die.right + um(side_margin), die.top + um(12))
height = round(frame.height() * scale)
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, frame, False)
print(f"picture: {args.out}, {args.width} x {height} px; {len(macros)} SRAMs, {logic_count} logic cells, "
      f"{sum(len(edge) for edge in edges.values())} signal pins, {len(drawn_straps)} of {len(straps)} M9 straps drawn, "
      f"{len(blockages)} M7 reservations")
