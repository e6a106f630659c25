"""Merge the final DEF with the kit's cell layouts into one GDS (run in KLayout: klayout -zz -r flow/gds.py -rd ...)."""
import os
import sys

import pya

# Run-time values come in as KLayout -rd variables.
def_path = globals()["def_path"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
allow_empty = globals().get("allow_empty", "").split()
out_path = globals()["out_path"]

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# LEF paths go in absolute. The technology file lists them relative to the DEF's
# folder, and a DEF read from elsewhere then loses its vias with only a warning.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each abstract from the LEF is replaced by the kit's drawn cell of the same name.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

used = {layout.cell(index).name for index in top.called_cells()}
drawn = set()
for path in gds_files:
    source = pya.Layout()
    source.read(path)
    drawn.update(cell.name for cell in source.each_cell())
# The DEF reader makes a cell of each via, under its own prefix, with the cut and
# metal shapes in it.
via_prefix = options.lefdef_config.via_cellname_prefix
vias_made = {name for name in used - drawn
             if name.startswith(via_prefix) and not layout.cell(layout.cell_by_name(name)).bbox().empty()}
missing = sorted(name for name in used - drawn - vias_made
                 if not any(name.startswith(prefix) for prefix in allow_empty))
black_boxes = sorted(name for name in used - drawn - vias_made if name not in missing)

# CHECKS
# Vias on every signal layer the router uses, or the merge has lost them.
via_layers = [f"V{index}" for index in range(1, 7)]
vias = {}
for info in layout.layer_infos():
    if info.name in via_layers or (info.datatype == 0 and info.layer in (21, 25, 35, 45, 55, 65)):
        index = layout.find_layer(info)
        vias[info.layer] = sum(1 for _ in top.begin_shapes_rec(index))

print(f"cells in the design: {len(used)}, drawn: {len(used & drawn)}, via cells: {len(vias_made)}, "
      f"black boxes: {', '.join(black_boxes) or 'none'}")
print("vias by GDS layer: " + ", ".join(f"{layer}: {count}" for layer, count in sorted(vias.items())))
failed = False
if missing:
    print("cells without a layout: " + ", ".join(missing))
    failed = True
if len(vias) < 6 or min(vias.values()) == 0:
    print("the merged layout lacks vias on some of V1 to V6")
    failed = True
if failed:
    sys.exit(1)

layout.write(out_path)
print(f"wrote {out_path}")
