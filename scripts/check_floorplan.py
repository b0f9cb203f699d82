#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

# TARGETS
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.005
CHANNEL_MIN_UM = 10.0
CHANNEL_MAX_UM = 12.0
SIGNAL_LAYERS = ["M2", "M7"]
TOP_ROUTING_LAYER = 7
RESERVE_EVERY = 3
CHAIN_COUNT = 16
TS_CHAIN = 15
CORE_CLOCK = "clk_core"
TS_CLOCK = "clk_ts"
SRAM_MASTER = "fakeram_256x64"
NORTH_ROW = ["bank0_way0", "bank0_way1", "bank0_way2", "bank0_way3",
             "bank1_way0", "bank1_way1", "bank1_way2", "bank1_way3", "ring0", "ring1"]
SOUTH_ROW = ["bank2_way0", "bank2_way1", "bank2_way2", "bank2_way3",
             "bank3_way0", "bank3_way1", "bank3_way2", "bank3_way3", "ring2", "ring3"]
NORTH_ORIENT = ["FN", "N"]      # MY and R0, west and east SRAM of a pair
SOUTH_ORIENT = ["S", "FS"]      # R180 and MX
DESCRIPTOR_LAYERS = {"M4", "M6"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
REPEATER = re.compile(r"^(BUF|INV|HB)")
SCAN_GATE = re.compile(r"^AND2x")
TEST_MODE = "test_mode"
SPARE_TYPE = re.compile(r"^([a-z]+)(\d+)$")
DISTANCE_STEP_UM = 1.0     # spacing of the points of the rows whose distance to an island is measured


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        if not ok:
            self.items.append(message)
        return ok


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rects = [tuple(float(v) for v in r.split())
                         for r in re.findall(r"RECT ([-\d. ]+);", pin.group(2))]
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", rects)
            macros[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "block": kind is not None and kind.group(1) == "BLOCK", "pins": pins}
    return macros


# DEF
def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "placement_blockages": [],
              "special_m7": [], "rows": [], "vias": {}}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    tracks = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text)
    design["m7_tracks"] = tuple(int(v) for v in tracks.groups()) if tracks else None
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append(tuple(int(v) if v.lstrip("-").isdigit() else v for v in row.groups()))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for item in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None}

    for item in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", item, re.S)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(3))
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "special": "+ SPECIAL" in match.group(3),
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)), int(place.group(3))) if place else None}

    for item in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        body = match.group(2).split("+")[0]
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body)

    for item in section("BLOCKAGES").split(";"):
        match = re.search(r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if match:
            design["blockages"].append((match.group(1),) + tuple(int(v) for v in match.groups()[1:]))
        match = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if match:
            design["placement_blockages"].append(tuple(int(v) for v in match.groups()))

    for item in section("VIAS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", item, re.S)
        if not match or "CUTSIZE" not in match.group(2):
            continue
        body = match.group(2)
        numbers = lambda key, count: [int(v) for v in re.search(rf"\+ {key}" + r" (-?\d+)" * count, body).groups()]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body).groups()
        rowcol = numbers("ROWCOL", 2) if "ROWCOL" in body else [1, 1]
        design["vias"][match.group(1)] = {
            "layers": layers, "cut": numbers("CUTSIZE", 2), "spacing": numbers("CUTSPACING", 2),
            "enclosure": numbers("ENCLOSURE", 4), "rowcol": rowcol}

    # M7 special wiring: segments with their width, and vias whose one metal is M7.
    for wire in re.finditer(r"M7 (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?( \S+)?", section("SPECIALNETS")):
        width, x1, y1, x2, y2, via = wire.groups()
        x1 = int(x1)
        x2 = x1 if x2 in (None, "*") else int(x2)
        via = via.strip() if via else ""
        if via and via in design["vias"]:
            spec = design["vias"][via]
            if "M7" not in (spec["layers"][0], spec["layers"][2]):
                continue
            columns = spec["rowcol"][1]
            span = columns * spec["cut"][0] + (columns - 1) * spec["spacing"][0]
            enclosure = spec["enclosure"][0] if spec["layers"][0] == "M7" else spec["enclosure"][2]
            half = span // 2 + enclosure
            design["special_m7"].append((x1 - half, x1 + half))
        elif int(width) > 0:
            half = int(width) // 2
            if x1 == x2:
                design["special_m7"].append((x1 - half, x1 + half))
            else:
                design["special_m7"].append((min(x1, x2), max(x1, x2)))
    return design


def read_tcl_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set (\w+) (\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}").split()
            settings[match.group(1)] = value[0] if len(value) == 1 else value
    return settings


def oriented_rect(rect, orient, width, height):
    x1, y1, x2, y2 = rect
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return x1, y1, x2, y2


def sram_key(name):
    bank = re.search(r"bank\D*(\d+)\D+way\D*(\d+)", name)
    if bank:
        return f"bank{bank.group(1)}_way{bank.group(2)}"
    ring = re.search(r"ring\D*(\d+)", name)
    return f"ring{ring.group(1)}" if ring else None


# CHECKS
def check_outline(floorplan, placed, lef, settings, failures):
    dbu = floorplan["dbu"]
    area = 0.0
    for component in floorplan["components"].values():
        master = lef.get(component["master"])
        if master is None:
            failures.check(False, f"no LEF for {component['master']}")
            return
        if not component["master"].startswith("TAPCELL"):
            area += master["width"] * master["height"]
    xs = [r[0] for r in floorplan["rows"]]
    ys = sorted({r[1] for r in floorplan["rows"]})
    if not failures.check(len(ys) > 1, "the floorplan DEF has no rows"):
        return
    right = max(r[0] + r[3] * r[5] for r in floorplan["rows"])
    top = ys[-1] + (ys[1] - ys[0])
    core = (right - min(xs)) * (top - min(ys)) / dbu ** 2
    utilization = 100.0 * area / core
    # The spare islands are made after the floorplan stage and count in the
    # starting utilization; their area is taken from the placed DEF.
    prefix = settings.get("spare_prefix")
    spare_area = sum(lef[c["master"]]["width"] * lef[c["master"]]["height"]
                     for name, c in placed["components"].items()
                     if prefix and name.startswith(prefix) and c["master"] in lef)
    with_spares = 100.0 * (area + spare_area) / core
    print(f"utilization at floorplan {utilization:.2f}% without spares, {with_spares:.2f}% with "
          f"{spare_area:.1f} um2 of spares (target {UTILIZATION_PCT}%)")
    for label, figure in (("without spares", utilization), ("with spares", with_spares)):
        failures.check(abs(figure - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                       f"utilization {label} {figure:.2f}% is not within {UTILIZATION_TOLERANCE} point of {UTILIZATION_PCT}%")


def check_die(design, failures):
    x1, y1, x2, y2 = design["die"]
    aspect = (x2 - x1) / (y2 - y1)
    print(f"outline {(x2 - x1) / design['dbu']:.3f} x {(y2 - y1) / design['dbu']:.3f} um, aspect {aspect:.4f}")
    failures.check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                   f"outline aspect {aspect:.4f} is not {ASPECT}:1")


def check_macros(design, lef, settings, failures):
    dbu = design["dbu"]
    srams = {}
    for name, component in design["components"].items():
        if component["master"] == SRAM_MASTER:
            key = sram_key(name)
            if not failures.check(key is not None and key not in srams, f"SRAM {name} maps to no row position or twice"):
                continue
            srams[key] = (name, component)
    if not failures.check(len(srams) == len(NORTH_ROW) + len(SOUTH_ROW),
                          f"found {len(srams)} SRAMs of {SRAM_MASTER}, expected {len(NORTH_ROW) + len(SOUTH_ROW)}"):
        return None
    master = lef[SRAM_MASTER]
    width, height = round(master["width"] * dbu), round(master["height"] * dbu)
    die = design["die"]
    middle_y = (die[1] + die[3]) / 2
    rows = {}
    channels = []
    for row, keys, orients in (("north", NORTH_ROW, NORTH_ORIENT), ("south", SOUTH_ROW, SOUTH_ORIENT)):
        placed = [srams[key] for key in keys]
        xs = [component["location"][0] for _, component in placed]
        failures.check(xs == sorted(xs), f"{row} row is not in the order {' '.join(keys)} from the west")
        ys = {component["location"][1] for _, component in placed}
        failures.check(len(ys) == 1, f"{row} row SRAMs do not share one y")
        rows[row] = (min(ys), min(ys) + height)
        for index, (name, component) in enumerate(placed):
            expected = orients[index % 2]
            failures.check(component["orient"] == expected,
                           f"{keys[index]} ({name}) is {component['orient']}, expected {expected}")
            # The read data pins face the band between the rows.
            rd = oriented_rect(master["pins"]["rd_out[0]"][1][0], component["orient"], master["width"], master["height"])
            rd_y = component["location"][1] + round((rd[1] + rd[3]) / 2 * dbu)
            centre_y = component["location"][1] + height / 2
            faces_band = rd_y < centre_y if centre_y > middle_y else rd_y > centre_y
            failures.check(faces_band, f"{keys[index]} ({name}) turns its read data away from the band")
        for pair in range(len(placed) // 2):
            west, east = placed[2 * pair][1], placed[2 * pair + 1][1]
            west_pin = oriented_rect(master["pins"]["clk"][1][0], west["orient"], master["width"], master["height"])
            east_pin = oriented_rect(master["pins"]["clk"][1][0], east["orient"], master["width"], master["height"])
            failures.check(west_pin[2] >= master["width"] - 0.1 and east_pin[0] <= 0.1,
                           f"{row} pair {pair} does not face its pins across the channel")
            channel = (east["location"][0] - west["location"][0] - width) / dbu
            failures.check(CHANNEL_MIN_UM <= channel <= CHANNEL_MAX_UM,
                           f"{row} pair {pair} channel is {channel:.2f} um, not {CHANNEL_MIN_UM} to {CHANNEL_MAX_UM}")
            channels.append((row, west["location"][0] + width, east["location"][0], rows[row]))
    failures.check(rows["north"][0] > rows["south"][0], "the north row is not north of the south row")
    print(f"SRAM rows: north at {rows['north'][0] / dbu:.3f} um, south at {rows['south'][0] / dbu:.3f} um, "
          f"channels {', '.join(f'{(c[2] - c[1]) / dbu:.2f}' for c in channels)} um")
    return srams, rows, channels


def check_keepouts(design, lef, settings, srams, channels, failures):
    dbu = design["dbu"]
    halo = round(float(settings["sram_halo"]) * dbu)
    boxes = []
    for name, component in srams.values():
        x, y = component["location"]
        master = lef[SRAM_MASTER]
        boxes.append((x - halo, y - halo, x + round(master["width"] * dbu) + halo, y + round(master["height"] * dbu) + halo))
    for _, x1, x2, (y1, y2) in channels:
        boxes.append((x1, y1, x2, y2))
    intruders = []
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None or master["block"] or component["location"] is None:
            continue
        x, y = component["location"]
        cell = (x, y, x + round(master["width"] * dbu), y + round(master["height"] * dbu))
        for box in boxes:
            if cell[0] < box[2] and cell[2] > box[0] and cell[1] < box[3] and cell[3] > box[1]:
                intruders.append(name)
                break
    failures.check(not intruders, f"{len(intruders)} cells inside an SRAM keep-out or pin channel, "
                                  f"first {intruders[:3]}")
    print(f"keep-outs: {len(intruders)} cells inside")


def check_pins(design, rows, channels, failures):
    dbu = design["dbu"]
    die = design["die"]
    band = (rows["south"][1], rows["north"][0])
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        if name.startswith("in_"):
            ok = x <= die[0] + dbu and band[0] <= y <= band[1] and pin["layer"] in DESCRIPTOR_LAYERS
            side = "west edge of the band on M4 or M6"
        elif name.startswith("out_"):
            ok = x >= die[2] - dbu and band[0] <= y <= band[1] and pin["layer"] in DESCRIPTOR_LAYERS
            side = "east edge of the band on M4 or M6"
        else:
            mouths = [(c[1], c[2]) for c in channels if c[0] == "south"]
            ok = y <= die[1] + dbu and any(a <= x <= b for a, b in mouths)
            side = "south edge in a channel mouth"
            if name == CORE_CLOCK:
                middle = mouths[len(mouths) // 2]
                ok = ok and middle[0] <= x <= middle[1]
                side = "middle channel mouth of the south edge"
        if not ok:
            misplaced.append(f"{name} not on the {side}")
    failures.check(not misplaced, f"{len(misplaced)} pins off their side: {misplaced[:4]}")
    print(f"pins: {len(design['pins'])}, {len(misplaced)} off their side")


def check_routing(design, settings, tech, failures):
    signal = settings.get("signal_layers")
    clock = settings.get("clock_layers")
    failures.check(signal == SIGNAL_LAYERS, f"signal layers are {signal}, expected {SIGNAL_LAYERS}")
    failures.check(isinstance(clock, list) and int(clock[-1][1:]) <= TOP_ROUTING_LAYER and int(clock[0][1:]) >= 2,
                   f"clock layers {clock} leave M2 to M7")
    print(f"routing layers: signals {signal}, clock {clock}")

    dbu = design["dbu"]
    failures.check(int(tech["m7_reserve_every"]) == RESERVE_EVERY,
                   f"the technology set-up reserves every {tech['m7_reserve_every']} M7 track, not every {RESERVE_EVERY}")
    if not failures.check(design["m7_tracks"] is not None, "no M7 tracks in the DEF"):
        return
    origin, count, step = design["m7_tracks"]
    pitch = round(float(tech["m7_reserve_pitch"]) * dbu)
    offset = round(float(tech["m7_reserve_offset"]) * dbu)
    failures.check(pitch == RESERVE_EVERY * step and (offset - origin) % step == 0,
                   "the reserved M7 pitch and offset do not fall on the M7 tracks")
    die = design["die"]
    covered = set()
    for layer, x1, y1, x2, y2 in design["blockages"]:
        if layer == "M7" and y1 <= die[1] and y2 >= die[3]:
            covered.add((x1 + x2) // 2)
    expected = set(range(offset, die[2], pitch))
    missing = sorted(expected - covered)
    failures.check(not missing, f"{len(missing)} of {len(expected)} reserved M7 tracks lack a full-height "
                                f"obstruction, first at {[m / dbu for m in missing[:3]]} um")
    spacing = round(0.032 * dbu)
    half_wire = round(float(tech["m7_reserve_width"]) * dbu) // 2
    clashes = 0
    for x1, x2 in design["special_m7"]:
        first = (x1 - half_wire - spacing - offset) // pitch
        for k in (first, first + 1, first + 2):
            track = offset + k * pitch
            if x1 < track + half_wire + spacing and x2 > track - half_wire - spacing:
                clashes += 1
                break
    failures.check(clashes == 0, f"{clashes} supply shapes on M7 stand on or too near a reserved track")
    print(f"M7 reservation: {len(expected & covered)} of {len(expected)} tracks held, "
          f"{len(design['special_m7'])} supply shapes on M7, {clashes} too near")


def spare_template(settings):
    """The island's cells as (row, type, master), in order from the west of each row."""
    template = []
    for row in (0, 1):
        words = settings.get(f"spare_row{row}")
        words = words if isinstance(words, list) else []
        for index in range(0, len(words) - 1, 2):
            template.append((row, words[index], words[index + 1]))
    return template


def check_spares(design, spares_stage, lef, settings, failures):
    prefix = settings.get("spare_prefix")
    template = spare_template(settings)
    if not failures.check(prefix and template and "spare_columns" in settings and "spare_rows" in settings,
                          "spare: the settings name no spare islands"):
        return
    columns, rows = int(settings["spare_columns"]), int(settings["spare_rows"])
    max_distance = float(settings.get("spare_max_distance", 20.0))
    max_shift = float(settings.get("spare_max_shift", 4.0))
    dbu = design["dbu"]
    components = design["components"]
    spares = {name: c for name, c in components.items() if name.startswith(prefix)}

    def size(master):
        return round(lef[master]["width"] * dbu), round(lef[master]["height"] * dbu)

    for _, kind, master in template:
        if not failures.check(master in lef and SPARE_TYPE.match(kind), f"spare: template cell {kind} {master} unknown"):
            return
    row_height = size(template[0][2])[1]

    # Expected names, and the offset of each cell from its island's origin.
    offsets = {}
    x_in_row = [0, 0]
    for row, kind, master in template:
        offsets[kind] = (row, master, x_in_row[row], row * row_height, "N" if row == 0 else "FS")
        x_in_row[row] += size(master)[0]
    expected = {f"{prefix}{column}_{grid_row}_{kind}": (column, grid_row, kind)
                for column in range(columns) for grid_row in range(rows) for kind in offsets}
    unknown = sorted(set(spares) - set(expected))
    failures.check(not unknown, f"spare: {len(unknown)} cells take the spares' names outside the islands, first {unknown[:3]}")

    # The cell rows: the grid spans their extent.
    row_boxes = [(x, y, x + count * step, y + row_height, orient)
                 for x, y, orient, count, _, step, _ in design["rows"]]
    region = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
              max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    pitch_x = (region[2] - region[0]) / columns
    pitch_y = (region[3] - region[1]) / rows

    islands = []
    worst_shift = 0.0
    for column in range(columns):
        for grid_row in range(rows):
            island = f"{column}_{grid_row}"
            names = {kind: f"{prefix}{island}_{kind}" for kind in offsets}
            missing = [kind for kind, name in names.items() if name not in spares]
            for kind in missing:
                failures.check(False, f"spare island {island} lacks {kind} ({offsets[kind][1]})")
            present = {kind: spares[name] for kind, name in names.items() if name in spares}
            placed = {kind: c for kind, c in present.items() if c["location"] is not None}
            for kind, c in present.items():
                name = names[kind]
                failures.check(c["master"] == offsets[kind][1], f"spare cell {name} is {c['master']}, not {offsets[kind][1]}")
                failures.check(c["status"] == "FIXED", f"spare cell {name} is {c['status']}, not fixed")
            if not placed:
                continue

            # The island's origin is where most of its cells put it; a cell off
            # that layout has moved.
            votes = defaultdict(int)
            for kind, c in placed.items():
                _, _, dx, dy, _ = offsets[kind]
                votes[(c["location"][0] - dx, c["location"][1] - dy)] += 1
            origin = max(votes, key=lambda key: (votes[key], key))
            for kind, c in placed.items():
                row, master, dx, dy, orient = offsets[kind]
                want = (origin[0] + dx, origin[1] + dy)
                failures.check(c["location"] == want and c["orient"] == orient,
                               f"spare cell {names[kind]} stands at ({c['location'][0] / dbu:.3f}, {c['location'][1] / dbu:.3f}) "
                               f"{c['orient']}, off its island's layout at ({want[0] / dbu:.3f}, {want[1] / dbu:.3f}) {orient}")
                if spares_stage is not None:
                    made = spares_stage["components"].get(names[kind])
                    failures.check(made is not None and made["location"] == c["location"] and made["orient"] == c["orient"],
                                   f"spare cell {names[kind]} moved from where the spares stage put it")
            width = max(x_in_row)
            box = (origin[0], origin[1], origin[0] + width, origin[1] + 2 * row_height)
            islands.append(box)

            # On its grid point, on free rows of the right orientation, clear of blockages.
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            grid_point = (region[0] + (column + 0.5) * pitch_x, region[1] + (grid_row + 0.5) * pitch_y)
            shift = math.hypot(centre[0] - grid_point[0], centre[1] - grid_point[1]) / dbu
            worst_shift = max(worst_shift, shift)
            failures.check(shift <= max_shift, f"spare island {island} stands {shift:.2f} um off its grid point, over {max_shift} um")
            for row, orient in ((0, "N"), (1, "FS")):
                y = origin[1] + row * row_height
                failures.check(any(b[1] == y and b[4] == orient and b[0] <= box[0] and box[2] <= b[2] for b in row_boxes),
                               f"spare island {island} row {row} is on no {orient} row of the core")
            for x1, y1, x2, y2 in design["placement_blockages"]:
                failures.check(not (box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1),
                               f"spare island {island} overlaps the placement blockage at ({x1 / dbu:.3f}, {y1 / dbu:.3f})")

    # Wiring: inputs on the island's tie cells, the flops' clocks on a net, outputs open.
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst in components and lef.get(components[inst]["master"], {}).get("pins", {}).get(pin, ("",))[0] == "OUTPUT":
                drivers[net] = inst
    for name, c in spares.items():
        if name not in expected or c["master"] not in lef:
            continue
        column, grid_row, kind = expected[name]
        tie = c["master"].startswith("TIE")
        for pin, (direction, _) in lef[c["master"]]["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            net = net_of.get((name, pin))
            if direction == "OUTPUT":
                failures.check(tie == (net is not None),
                               f"spare cell {name}/{pin} " + ("drives nothing" if tie else f"drives {net}"))
            elif pin == "CLK":
                failures.check(net is not None, f"spare cell {name}/{pin} has no clock")
            else:
                driver = drivers.get(net)
                failures.check(driver is not None and driver.startswith(f"{prefix}{column}_{grid_row}_tie"),
                               f"spare cell {name}/{pin} is not tied by its island's tie cell (net {net})")

    # Reach: the farthest point of the rows from an island.
    far, far_point = 0.0, None
    step = round(DISTANCE_STEP_UM * dbu)
    for x1, y1, x2, _, _ in row_boxes:
        y = y1 + row_height / 2
        for x in list(range(x1, x2, step)) + [x2]:
            nearest = min((math.hypot(max(b[0] - x, 0, x - b[2]), max(b[1] - y, 0, y - b[3])) for b in islands),
                          default=math.inf)
            if nearest > far:
                far, far_point = nearest, (x, y)
    far /= dbu
    where = f" at ({far_point[0] / dbu:.1f}, {far_point[1] / dbu:.1f})" if far_point and far != math.inf else ""
    failures.check(far <= max_distance, f"spare: a point of the rows lies {far:.2f} um from the nearest island{where}, over {max_distance} um")

    cells = [c for name, c in components.items()
             if c["master"] in lef and not lef[c["master"]]["block"] and not c["master"].startswith("TAPCELL")]
    area = sum(lef[c["master"]]["width"] * lef[c["master"]]["height"] for c in cells)
    spare_area = sum(lef[c["master"]]["width"] * lef[c["master"]]["height"] for c in spares.values() if c["master"] in lef)
    print(f"spares: {len(islands)} of {columns * rows} islands, {len(spares)} cells, {spare_area:.2f} um2, "
          f"{100.0 * spare_area / max(area - spare_area, 1e-9):.2f}% of the other {area - spare_area:.1f} um2 of standard cells; "
          f"grid {pitch_x / dbu:.3f} x {pitch_y / dbu:.3f} um, islands up to {worst_shift:.2f} um off it; "
          f"farthest point of the rows {far:.2f} um from an island{where}")


def check_chains(design, lef, spare_prefix, failures):
    components = design["components"]
    drivers = {}
    loads = defaultdict(list)
    port_of = {}
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_of[net] = pin
                continue
            net_of[(inst, pin)] = net
            master = lef.get(components[inst]["master"]) if inst in components else None
            direction = master["pins"].get(pin, ("INPUT",))[0] if master else "INPUT"
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def net_on(inst, pin):
        return net_of.get((inst, pin))

    def clock_of(inst):
        net = net_on(inst, "CLK")
        for _ in range(64):
            if net is None:
                return None
            if net not in drivers:
                return port_of.get(net)
            cell, _ = drivers[net]
            net = net_on(cell, "CLK") if components[cell]["master"].startswith("ICG") else net_on(cell, "A")
        return None

    def is_flop(inst):
        master = components[inst]["master"]
        return bool(SCAN_FLOP.match(master) or PLAIN_FLOP.match(master) or master.startswith("DFFASR"))

    def crossing_into(inst, clock):
        seen = set()
        queue = deque([net_on(inst, "D")])
        while queue:
            net = queue.popleft()
            if net is None or net in seen or net not in drivers:
                continue
            seen.add(net)
            cell, _ = drivers[net]
            if is_flop(cell):
                if clock_of(cell) not in (None, clock):
                    return True
                continue
            for pin, (direction, _) in lef[components[cell]["master"]]["pins"].items():
                if direction == "INPUT":
                    queue.append(net_on(cell, pin))
        return False

    scan_flops = {name for name, c in components.items()
                  if SCAN_FLOP.match(c["master"]) and not (spare_prefix and name.startswith(spare_prefix))}
    plain = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"])]
    failures.check(not plain, f"{len(plain)} flops were not swapped for scan flops, first {plain[:3]}")

    def from_test_mode(net):
        for _ in range(64):
            if net is None:
                return False
            if net not in drivers:
                return port_of.get(net) == TEST_MODE
            cell, _ = drivers[net]
            if not REPEATER.match(components[cell]["master"]):
                return False
            net = net_on(cell, "A")
        return False

    # Repair may put buffers, or pairs of inverters, between a flop and the next one's
    # scan input, so a chain is followed through repeaters, counting inversions. The
    # chain end passes the AND gate that test_mode opens on its way to scan_out.
    def reach(net):
        found = []
        queue = deque([(net, 0, False)])
        visited = set()
        while queue:
            net, inversions, gated = queue.popleft()
            if net is None or net in visited:
                continue
            visited.add(net)
            if net in port_of:
                found.append(("port", port_of[net], inversions, gated))
            for inst, pin in loads.get(net, []):
                master = components[inst]["master"]
                if pin == "SI" and inst in scan_flops:
                    found.append(("flop", inst, inversions))
                elif REPEATER.match(master) and pin == "A":
                    queue.append((net_on(inst, "Y"), inversions + master.startswith("INV"), gated))
                elif SCAN_GATE.match(master) and pin in ("A", "B") and not gated:
                    other = net_on(inst, "B" if pin == "A" else "A")
                    if from_test_mode(other):
                        queue.append((net_on(inst, "Y"), inversions, True))
        return found

    seen = set()
    lengths = {}
    for chain in range(CHAIN_COUNT):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        net = design["pins"].get(scan_in, {}).get("net")
        members = []
        inversions = 0
        ends = False
        while net is not None:
            found = reach(net)
            flops = [item for item in found if item[0] == "flop" and item[1] not in seen]
            ports = [item for item in found if item[0] == "port" and item[1] == scan_out]
            if len(flops) == 1 and not ports:
                _, flop, count = flops[0]
                members.append(flop)
                seen.add(flop)
                inversions += count + 1    # SDFH drives QN = !SI
                net = net_on(flop, "QN")
            elif ports and not flops:
                inversions += ports[0][2]
                ends = True
                failures.check(ports[0][3], f"chain {chain} reaches {scan_out} without the gate on {TEST_MODE}")
                break
            else:
                break
        if not failures.check(members and ends, f"chain {chain} does not run from {scan_in} to {scan_out}"
                                                f" (broken after {len(members)} flops)"):
            continue
        failures.check(inversions % 2 == 0, f"chain {chain} inverts: {scan_out} gives the complement of {scan_in}")
        clocks = {clock_of(inst) for inst in members}
        expected = TS_CLOCK if chain == TS_CHAIN else CORE_CLOCK
        failures.check(clocks == {expected}, f"chain {chain} shifts on {sorted(c or 'no clock' for c in clocks)}, expected {expected}")
        failures.check(not crossing_into(members[-1], expected),
                       f"chain {chain} ends on {members[-1]}, the first stage of a synchroniser")
        lengths[chain] = len(members)
    core = [length for chain, length in lengths.items() if chain != TS_CHAIN]
    if core:
        failures.check(max(core) - min(core) <= 1, f"core chains range from {min(core)} to {max(core)} flops")
    left = scan_flops - seen
    failures.check(not left, f"{len(left)} scan flops are on no chain, first {sorted(left)[:3]}")
    print("chains: " + " ".join(f"{chain}:{length}" for chain, length in sorted(lengths.items())))


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF and the layout settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--settings", required=True, help="layout settings (Tcl)")
    parser.add_argument("--tech-dir", required=True, help="folder of the technology set-up")
    parser.add_argument("--spares-def", help="DEF of the spares stage, where every spare must still stand")
    args = parser.parse_args()

    failures = Failures()
    tech_dir = Path(args.tech_dir)
    lef = read_lef(tech_dir.joinpath("lefs.txt").read_text().split())
    settings = read_tcl_settings(args.settings)
    tech = read_tcl_settings(tech_dir / "m7_reserve.tcl")
    placed = read_def(args.def_path)
    floorplan = read_def(args.floorplan_def)
    spares_stage = read_def(args.spares_def) if args.spares_def else None

    check_outline(floorplan, placed, lef, settings, failures)
    check_die(placed, failures)
    found = check_macros(placed, lef, settings, failures)
    if found:
        srams, rows, channels = found
        check_keepouts(placed, lef, settings, srams, channels, failures)
        check_pins(placed, rows, channels, failures)
    check_routing(placed, settings, tech, failures)
    check_spares(placed, spares_stage, lef, settings, failures)
    check_chains(placed, lef, settings.get("spare_prefix"), failures)

    for item in failures.items:
        print(f"FAIL: {item}")
    print("floorplan check " + ("failed" if failures.items else "passed"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
