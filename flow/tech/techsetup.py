#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SLVT_MAX_SHARE = 0.28
ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
ROUTING_VIAS = ("V1", "V2", "V3", "V4", "V5", "V6")
M7_RESERVE_EVERY = 3
M7_RESERVE_FIRST = 1

# Cell groups that the project does not use. The patterns match the cell name without its
# _ASAP7_75t_<vt> suffix.
EXCLUDED = [
    ("no_scan_twin", ["DFFHQx4"],
     "only rising-edge flop with a Q output; the scan flops (SDFH) have QN only, so it has no scan twin"),
    ("falling_edge", ["DFFLQNx*", "DFFLQx4", "SDFLx*"],
     "falling-edge flops; every register of the design is rising-edge, and a falling-edge flop in a chain would need a lockup latch"),
    ("latch", ["DHLx*", "DLLx*"],
     "the design holds no latches and its chains cross no clock, so no lockup latch is needed; a latch in a netlist is a fault to be seen"),
    ("delay_cell", ["HB*xp67"],
     "hold buffers with a long intrinsic delay; synthesis and setup repair must never pick them, and hold repair pads with BUFx2"),
    ("weakest_drive", ["*xp2", "*xp25", "*xp33"],
     "drive of a third of x1 or less; at the SS corner every wire load makes them the slowest arcs, and most have no larger twin to resize to"),
    ("adder_cell", ["FAx1", "HAxp5"],
     "adder cells with inverted outputs and weak drive; the few sums of the design map better to plain gates"),
    ("icg_variant", ["ICGx*DC"],
     "clock-gate variants that the kit documents nowhere; the plain ICGx1 to ICGx5 cover every drive"),
]
# Synthesis only: the layout swaps the flops for these after the floorplan.
SYNTHESIS_ONLY = [
    ("scan_flop", ["SDFHx*"], "scan flops are swapped in by the layout after the floorplan, not mapped by synthesis"),
]
PHYSICAL_ONLY = ["TAPCELL*", "FILLER*", "DECAP*"]
CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>SL|L|R|SRAM)$")


def fail(message):
    sys.exit(f"techsetup: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def liberty_cells(path):
    names = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", read_text(path), re.M)
    if not names:
        fail(f"no cells in {path}")
    return names


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\w+)", read_text(path), re.M)


def find_one(folder, pattern):
    found = sorted(folder.glob(pattern))
    if len(found) != 1:
        fail(f"expected one file {pattern} in {folder}, found {len(found)}")
    return found[0]


# LIBRARIES
def library_files(platform, corner):
    """The platform's own list of cell libraries for the corner (WC or BC), at each Vt."""
    config = read_text(platform / "config.mk").replace("\\\n", " ")
    found = re.search(rf"^export {corner}_NLDM_LIB_FILES_T\s*=\s*(.*)$", config, re.M)
    if not found:
        fail(f"no {corner} library list in the platform's config.mk")
    templates = found[1].split()
    if len(templates) != len(LIBRARY_GROUPS):
        fail(f"the platform's {corner} library list has {len(templates)} files, expected {len(LIBRARY_GROUPS)}")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for template in templates:
            path = Path(template.replace("$(LIB_DIR)", str(platform / "lib" / "NLDM")).replace("PLACEHOLDERVT", vt))
            if not path.is_file():
                fail(f"missing kit file {path}")
            files.append(path)
    return files


def classify_vt(name):
    match = CELL_NAME.match(name)
    if not match:
        fail(f"cell {name} does not follow the kit's naming")
    return match["vt"]


def classify(name, rules):
    match = CELL_NAME.match(name)
    if not match:
        fail(f"cell {name} does not follow the kit's naming")
    for group, globs, reason in rules:
        if any(fnmatchcase(match["base"], glob) for glob in globs):
            return group, reason
    return None, None


def cell_table(platform):
    rows = []
    for path in library_files(platform, "WC"):
        library = path.name.split("_")[1]
        for name in liberty_cells(path):
            vt = VT_NAMES[classify_vt(name)]
            group, reason = classify(name, EXCLUDED)
            status = "excluded" if group else "approved"
            if not group:
                group, reason = classify(name, SYNTHESIS_ONLY)
                status = "layout_only" if group else status
            rows.append((name, vt, library, status, group or "-", reason or "-"))
    for vt_tag in ("L", "R", "SL"):
        lef = find_one(platform / "lef", f"asap7sc7p5t_28_{vt_tag}_1x_*.lef")
        for name in lef_macros(lef):
            if any(fnmatchcase(CELL_NAME.match(name)["base"], glob) for glob in PHYSICAL_ONLY):
                rows.append((name, VT_NAMES[vt_tag], "physical", "approved", "-", "tap, fill and decap cells for the layout"))
    nldm = platform / "lib" / "NLDM"
    for path in sorted(nldm.glob("asap7sc7p5t_*_SRAM_SS_nldm_*.lib*")):
        for name in liberty_cells(path):
            rows.append((name, "SRAM", path.name.split("_")[1], "excluded", "sram_vt",
                         "threshold flavour outside the Vt policy (LVT, RVT and SLVT only)"))
    for path in sorted(nldm.glob("asap7sc7p5t_DFFHQN*_SS_nldm_FAKE.lib")):
        for name in liberty_cells(path):
            vt = VT_NAMES[classify_vt(name)]
            rows.append((name, vt, "multibit", "excluded", "multibit_fake",
                         "multi-bit flops with made-up timing at one corner and no layout"))
    return rows


def patterns(rules):
    return [f"{glob}_ASAP7_75t_*" for _, globs, _ in rules for glob in globs]


def write_cells(out, rows):
    with open(out / "cells.tsv", "w") as stream:
        stream.write("cell\tvt\tlibrary\tstatus\tgroup\treason\n")
        for row in sorted(rows):
            stream.write("\t".join(row) + "\n")
    approved = sorted(row[0] for row in rows if row[3] in ("approved", "layout_only") and row[2] != "physical")
    (out / "approved_cells.txt").write_text("\n".join(approved) + "\n")
    loaded = [row for row in rows if row[2] not in ("physical", "multibit") and row[1] != "SRAM"]
    synthesis_bar = patterns(EXCLUDED + SYNTHESIS_ONLY)
    layout_bar = patterns(EXCLUDED)
    for bar in (synthesis_bar, layout_bar):
        for glob in bar:
            if not any(fnmatchcase(row[0], glob) for row in loaded):
                fail(f"dont-use pattern {glob} matches no cell of the kit")
    for row in loaded:
        barred = any(fnmatchcase(row[0], glob) for glob in synthesis_bar)
        if barred != (row[3] in ("excluded", "layout_only")):
            fail(f"pattern list and cell table disagree on {row[0]}")
    (out / "dont_use.txt").write_text("\n".join(layout_bar) + "\n")
    (out / "dont_use_synth.txt").write_text("\n".join(synthesis_bar) + "\n")
    return approved


def write_library_lists(out, platform):
    macro = platform / "lib" / "NLDM" / "fakeram_256x64.lib"
    macro_lef = platform / "lef" / "fakeram_256x64.lef"
    for corner, name in (("WC", "libs_slow.txt"), ("BC", "libs_fast.txt")):
        files = [str(path) for path in library_files(platform, corner)]
        if not macro.is_file():
            fail(f"missing {macro}")
        (out / name).write_text("\n".join(files + [str(macro)]) + "\n")
    lefs = [find_one(platform / "lef", "asap7_tech_1x_*.lef")]
    lefs += [find_one(platform / "lef", f"asap7sc7p5t_28_{tag}_1x_*.lef") for tag in ("R", "L", "SL")]
    if not macro_lef.is_file():
        fail(f"missing {macro_lef}")
    (out / "lefs.txt").write_text("\n".join(str(path) for path in lefs + [macro_lef]) + "\n")


# VT POLICY
def write_vt_policy(out, approved):
    counts = {}
    for name in approved:
        vt = VT_NAMES[CELL_NAME.match(name)["vt"]]
        counts[vt] = counts.get(vt, 0) + 1
    policy = {
        "suffixes": {f"_ASAP7_75t_{tag}": vt for tag, vt in VT_NAMES.items()},
        "free": ["LVT", "RVT"],
        "limited": {"SLVT": SLVT_MAX_SHARE},
        "not_counted": [f"{glob}_ASAP7_75t_*" for glob in PHYSICAL_ONLY],
        "approved_per_vt": counts,
    }
    (out / "vt_policy.json").write_text(json.dumps(policy, indent=2) + "\n")


# M7 RESERVATION
def lef_layer(lef_text, layer):
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", lef_text, re.S | re.M)
    if not block:
        fail(f"layer {layer} not in the technology LEF")
    body = block[1]

    def number(key):
        found = re.search(rf"^\s*{key}\s+([\d.]+)\s", body, re.M)
        if not found:
            fail(f"no {key} on layer {layer}")
        return float(found[1])

    direction = re.search(r"DIRECTION\s+(\w+)", body)[1]
    return {"direction": direction, "pitch": number("PITCH"), "width": number("WIDTH"), "spacing": number("SPACING")}


def write_m7_reserve(out, platform):
    lef_text = read_text(find_one(platform / "lef", "asap7_tech_1x_*.lef"))
    layer = lef_layer(lef_text, "M7")
    tracks = read_text(platform / "openRoad" / "make_tracks.tcl")
    found = re.search(r"make_tracks M7 -x_offset ([\d.]+) -x_pitch ([\d.]+) -y_offset ([\d.]+) -y_pitch ([\d.]+)", tracks)
    if not found:
        fail("no M7 line in the platform's track file")
    x_offset, x_pitch, y_offset, y_pitch = map(float, found.groups())
    vertical = layer["direction"] == "VERTICAL"
    offset, pitch = (x_offset, x_pitch) if vertical else (y_offset, y_pitch)
    if abs(pitch - layer["pitch"]) > 1e-6:
        fail(f"M7 track pitch {pitch} differs from the LEF pitch {layer['pitch']}")
    if pitch - layer["width"] < layer["spacing"] - 1e-6:
        fail("an obstruction of one wire width would break the M7 spacing to the next track")
    first = offset + M7_RESERVE_FIRST * pitch
    lines = [
        f"set m7_direction {layer['direction']}",
        f"set m7_track_pitch {pitch:.4f}",
        f"set m7_track_offset {offset:.4f}",
        f"set m7_wire_width {layer['width']:.4f}",
        f"set m7_reserve_every {M7_RESERVE_EVERY}",
        f"set m7_reserve_first_track {M7_RESERVE_FIRST}",
        f"set m7_reserve_offset {first:.4f}",
        f"set m7_reserve_pitch {M7_RESERVE_EVERY * pitch:.4f}",
        f"set m7_reserve_width {layer['width']:.4f}",
    ]
    (out / "m7_reserve.tcl").write_text("\n".join(lines) + "\n")


# LAYER RC
def kit_layer_rc(platform):
    text = read_text(platform / "setRC.tcl")
    layers, vias = {}, {}
    for kind, name, rest in re.findall(r"^set_layer_rc -(layer|via) (\w+) (.*)$", text, re.M):
        values = dict(re.findall(r"-(resistance|capacitance) ([-\d.Ee+]+)", rest))
        (layers if kind == "layer" else vias)[name] = {key: float(value) for key, value in values.items()}
    for name in ROUTING_LAYERS:
        if name not in layers or set(layers[name]) != {"resistance", "capacitance"}:
            fail(f"the platform's wire values lack {name}")
    for name in ROUTING_VIAS:
        if name not in vias:
            fail(f"the platform's wire values lack via {name}")
    return layers, vias


def rules_layer_rc(platform):
    """Resistance, and capacitance with both neighbours at minimum spacing between the layers below and above."""
    text = read_text(platform / "rcx_patterns.rules")
    found = {}
    for layer in ROUTING_LAYERS:
        number = int(layer[1:])
        resistance = re.search(rf"^Metal {number} RESOVER 0\nDIST count \d+ width [\d.]+\n(.*?)^END DIST", text, re.S | re.M)
        coupled = re.search(rf"^Metal {number} OVER {number - 1} UNDER {number + 1}\nDIST count \d+ width [\d.]+\n(\S+) (\S+) (\S+) (\S+)", text, re.M)
        if not resistance or not coupled:
            fail(f"the extraction rules lack a table for {layer}")
        ohms = {float(line.split()[3]) for line in resistance[1].strip().splitlines()}
        if len(ohms) != 1:
            fail(f"{layer} resistance varies with spacing in the extraction rules")
        found[layer] = {"resistance": ohms.pop(), "capacitance": (2 * float(coupled[2]) + float(coupled[3])) * 1000}
    return found


# Per-layer totals of OpenRCX extraction (the platform's rcx_patterns.rules, no
# merging of segments) over the routed block of commit e5dfbbd, from
# 'make rc-extraction' (build/checks/rc/extracted.tsv of that run): resistance in
# ohm, ground plus coupling capacitance in fF, and routed length in um. Each
# layer's estimate is its total over its length. The first set, from commit
# db85bed, left M6 capacitance 9.3% under the later block's.
EXTRACTED_RC = {
    "M2": (94759.6, 3.04948e+06, 10005 + 6150.86),
    "M3": (143004, 4.68106e+06, 11154.1 + 9673.82),
    "M4": (168513, 3.10621e+06, 10968.1 + 19156.7),
    "M5": (121312, 2.33894e+06, 7731.9 + 12625.1),
    "M6": (85961.4, 1.04107e+06, 6895.05 + 7022.68),
    "M7": (31771.1, 406339, 2879.34 + 2110.01),
}


# Clock nets alone, from the same kind of extraction over the routed block of
# commit 185e107: routed length in um, resistance in ohm, capacitance in fF. They
# run sparser than signals, and a fifth of their length lies on M2 and M3 near the
# register pins, so they carry 17% less capacitance per um than the signal mix.
EXTRACTED_CLOCK_RC = (42052.0, 885132.0, 5734.4)


def extracted_layer_rc():
    layers = {}
    for name in ROUTING_LAYERS:
        length, ohms, farads = EXTRACTED_RC[name]
        layers[name] = {"resistance": ohms / length / 1000.0, "capacitance": farads / length}
    return layers


def weighted(layers, names, key):
    """Per-um figure of the named layers together, weighted by their routed length."""
    total = sum(EXTRACTED_RC[name][0] for name in names)
    return sum(layers[name][key] * EXTRACTED_RC[name][0] for name in names) / total


def write_layer_rc(out, platform):
    fitted, vias = kit_layer_rc(platform)
    layers = extracted_layer_rc()
    rules = rules_layer_rc(platform)
    lines = ["# LAYERS"]
    for name in ROUTING_LAYERS:
        lines.append(f"set_layer_rc -layer {name} -resistance {layers[name]['resistance']:.5E} -capacitance {layers[name]['capacitance']:.5E}")
    lines += ["", "# VIAS"]
    for name in ROUTING_VIAS:
        lines.append(f"set_layer_rc -via {name} -resistance {vias[name]['resistance']:.3E}")
    signal = [weighted(layers, SIGNAL_LAYERS, key) for key in ("resistance", "capacitance")]
    length, ohms, farads = EXTRACTED_CLOCK_RC
    clock = [ohms / length / 1000.0, farads / length]
    lines += ["", "# WIRES",
              f"# Signals take {', '.join(SIGNAL_LAYERS)} weighted by their routed length, which is where",
              "# signal wires run. The estimates give clock nets the signal figures, so the",
              "# tree builder takes the clock's own figures as signal ones while it runs.",
              f"set_wire_rc -signal -resistance {signal[0]:.5E} -capacitance {signal[1]:.5E}",
              f"set ::signal_wire_rc {{{signal[0]:.5E} {signal[1]:.5E}}}",
              f"set ::clock_wire_rc {{{clock[0]:.5E} {clock[1]:.5E}}}"]
    (out / "layer_rc.tcl").write_text("\n".join(lines) + "\n")
    with open(out / "layer_rc_check.txt", "w") as stream:
        stream.write("layer\tresistance\tfitted_resistance\trules_resistance\tcapacitance\tfitted_capacitance\trules_capacitance_dense\n")
        for name in ROUTING_LAYERS:
            ours, platform_fit, theirs = layers[name], fitted[name], rules[name]
            stream.write(f"{name}\t{ours['resistance']:.5f}\t{platform_fit['resistance']:.5f}\t{theirs['resistance']:.5f}"
                         f"\t{ours['capacitance']:.4f}\t{platform_fit['capacitance']:.4f}\t{theirs['capacitance']:.4f}\n")


def main():
    parser = argparse.ArgumentParser(description="Restricts the installed ASAP7 kit for the slb flow.")
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()
    platform = Path(args.platform)
    if not os.environ.get("FLOW_HOME") and args.platform.startswith("platforms"):
        fail("FLOW_HOME is not set")
    if not platform.is_dir():
        fail(f"no ASAP7 platform at {platform}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    rows = cell_table(platform)
    approved = write_cells(out, rows)
    write_library_lists(out, platform)
    write_vt_policy(out, approved)
    write_m7_reserve(out, platform)
    write_layer_rc(out, platform)

    excluded = sum(1 for row in rows if row[3] == "excluded")
    print(f"techsetup: {len(approved)} approved logic cells, {excluded} excluded, written to {out}")


if __name__ == "__main__":
    main()
