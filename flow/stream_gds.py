# Streams the final DEF to GDS with KLayout: cells, pads and SRAMs from the kit's GDS,
# the monitor from its LEF. Run as klayout -zz -r flow/stream_gds.py -rd NAME=VALUE ...
import sys
import pya

def_file = globals()["def_file"]
out_file = globals()["out_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
black_boxes = globals().get("black_boxes", "").split()

technology = pya.Technology()
technology.load(globals()["lyt_file"])
options = technology.load_layout_options
config = options.lefdef_config
# Paths in the .lyt count from the DEF's folder, so every LEF and the map are given in full
config.lef_files = lef_files
config.map_file = globals()["map_file"]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Abstracts are emptied and the kit's layouts read over them by name.
# The black boxes keep their LEF pins, without the obstructions.
obstruction_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 4]
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.name in black_boxes:
        for index in obstruction_layers:
            cell.shapes(index).clear()
    else:
        cell.clear()

for gds in gds_files:
    layout.read(gds)

# Fill keeps out of each black box and its 25 um keep-out, marked on NoMetFiller
no_fill = layout.layer(160, 0)
keepout = int(round(25.0 / layout.dbu))
for inst in top.each_inst():
    if inst.cell.name in black_boxes:
        top.shapes(no_fill).insert(inst.bbox().enlarged(keepout, keepout))

# Library cells that the design does not use
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in black_boxes:
        missing.append(cell.name)
if missing:
    print("stream: no layout for " + " ".join(sorted(set(missing))))
    sys.exit(1)

layout.write(out_file)
print(f"stream: {top.name} written to {out_file}")
