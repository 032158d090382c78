import re
import sys

import pya

# The caller gives def_file, gds_file and inputs (with -rd), the last a list that the final stage wrote
settings = {"lef": [], "gds": []}
with open(inputs) as listing:
    for line in listing:
        key, value = line.split(None, 1)
        settings.setdefault(key, []).append(value.strip())
lef_files = settings["lef"]
cell_files = settings["gds"]
top = settings["top"][0]
empty = settings["empty"][0]

# DEF WITH THE KIT'S LAYER MAP
# The LEF paths go in whole, since a technology file's paths count from the DEF's folder
technology = pya.Technology()
technology.load(settings["tech"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The abstracts that the DEF reader made from LEF give way to the kit's drawn cells
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
top_cell = result.cell(top)

errors = 0
allowed = re.compile(empty)
for cell in result.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"ERROR: {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != top_cell.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR: {cell.name} is placed nowhere")
        errors += 1

# PINS
# The DEF's pins come out on the pin datatype alone; a copy on the drawn datatype makes them
# metal that the neighbour's abutting pin and the top's wires join
PIN, DRAWN = 251, 0
copied = 0
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.datatype != PIN:
        continue
    drawn = result.layer(info.layer, DRAWN)
    shapes = top_cell.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top_cell.shapes(drawn).insert(shape)
            copied += 1
print(f"pin shapes copied to the drawn datatype: {copied}")

result.write(gds_file)
print(f"wrote {gds_file}")
sys.exit(1 if errors else 0)
