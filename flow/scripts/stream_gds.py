# GDS of the final DEF with the cells' and SRAMs' own layouts (klayout -zz -r, with -rd def, lefs, gds, out)

import os
import re
import sys

import pya

def_file = globals()["def"]
lef_files = lefs.split()
gds_files = gds.split()
out_file = out
top_name = "faience_rro"


# KLayout exits with 0 for sys.exit with a message, so the message and the code go apart.
def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


# KLayout reads the LEF paths of a technology relative to the DEF's folder. A path that does
# not resolve there loses the signal vias with only a warning, so each one is checked first.
# The folder is taken with its links resolved, because ".." from a linked build folder leads
# out of the link's target.
def_folder = os.path.dirname(os.path.realpath(def_file))
relative = [os.path.relpath(os.path.realpath(path), def_folder) for path in lef_files]
for path in relative:
    if not os.path.isfile(os.path.join(def_folder, path)):
        fail(f"LEF {path} not found from {def_folder}")

template = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/sky130hd.lyt")
with open(template) as handle:
    text = handle.read()
text = re.sub(r"<lef-files>.*?</lef-files>",
              "".join(f"<lef-files>{path}</lef-files>" for path in relative), text)
tech_file = os.path.join(def_folder, "klayout.lyt")
with open(tech_file, "w") as handle:
    handle.write(text)

tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(def_file, tech.load_layout_options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")

# The DEF reader draws each master from its LEF. Those drawings are cleared and replaced by
# the GDS cells of the same names; the vias of the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    fail(f"{errors} cells without layout or parent")

result.write(out_file)
print(f"stream: {out_file} with {result.cells()} cells")
