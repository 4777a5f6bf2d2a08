import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
level_dir = os.environ["LEVEL_DIR"]

# LAYER MAP AND LEF FILES
# The technology's LEF paths count from the DEF's folder, so they are given
# here in full. Without them the signal vias are lost with only a warning.
technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
# The reader also takes a relative LEF path from the DEF's folder: the
# bank's LEF (build/occ_bank/...) was not found from the top's folder, the
# reader made a dummy macro of no size, and the four mirrored banks (FS) lay
# below the die (top-route-1). Every path is therefore made absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in [os.environ["TECH_LEF"]] +
    os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()]

layout = db.Layout()
layout.read(os.path.join(level_dir, "final.def"), options)
top = layout.cell(design)

# CELL LAYOUTS
# The cells read from the LEF are emptied and take the library's layout.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

# INSTANCES INSIDE THE DIE
with open(os.path.join(level_dir, "final.def")) as file:
    definition = file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [float(value) / units for value in
       re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", definition).groups()]
die_box = db.DBox(*die)


# A cell without layout (the SRAMs) has no box, so its origin is checked.
def outside_die(instance):
    if instance.cell.is_empty():
        displacement = instance.dcplx_trans.disp
        return not die_box.contains(db.DPoint(displacement.x, displacement.y))
    box = instance.dbbox()
    return not die_box.contains(box.p1) or not die_box.contains(box.p2)


outside = [f"{instance.cell.name} at {instance.dcplx_trans}" for instance in top.each_inst()
           if outside_die(instance)]
if outside:
    sys.exit(f"{len(outside)} instances lie outside the die, first: {outside[0]}")

# TOP CELL ONLY
stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])
errors = 0
for cell in stream.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        errors += 1
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
print(f"cells without layout, allowed: {' '.join(empty) or 'none'}")
if errors:
    sys.exit(f"{errors} cells are missing or unplaced")

stream.write(os.path.join(level_dir, "final.gds"))
print(f"{len(list(stream.each_cell()))} cells written to {level_dir}/final.gds")
