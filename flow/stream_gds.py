import argparse
import re
import sys

import klayout.db as db


def read_list(path):
    with open(path) as file:
        return [line.split("#")[0].strip() for line in file if line.split("#")[0].strip()]


def block_macros(lef_files):
    """Names of the LEF macros of class BLOCK, which may have no layout."""
    names = set()
    for path in lef_files:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                names.add(name)
    return names


parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True, help="file listing the LEFs, technology first")
parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells and macros")
parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYER MAP AND LEF FROM THE TECHNOLOGY
# The technology's own LEF path is relative, and a DEF read from another folder would
# lose its vias, so every LEF is given by its full path.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
lef_files = read_list(args.lefs)
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = args.gds

# DEF WITH THE CELLS' LAYOUTS
layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
with open(args.def_file) as file:
    design = re.search(r"^DESIGN\s+(\S+)", file.read(), re.M).group(1)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream_gds: the DEF's design {design} is not among the cells read")
for cell in tops:
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# CELLS WITHOUT A LAYOUT
# Only a macro of class BLOCK may stay empty, as the kit ships no layout for its SRAM.
blocks = block_macros(lef_files)
empty, black_boxes = [], []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty():
        (black_boxes if cell.name in blocks else empty).append(cell.name)
if empty:
    sys.exit(f"stream_gds: no layout for {len(empty)} cells: {', '.join(sorted(empty)[:10])}")

# Zero time stamps, so that the same DEF always streams to the same bytes.
instances = sum(1 for _ in top.each_inst())
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"stream_gds: {args.out}, top {design}, {instances} instances, {len(list(top.called_cells()))} cells")
print(f"stream_gds: black boxes without layout: {', '.join(sorted(black_boxes)) or 'none'}")
