# Streams the routed DEF to GDS and puts the cells', memories' and partitions' own layouts in place of
# their abstracts. klayout -zz -r flow/gds.py -rd def=IN.def -rd gds=OUT.gds; kit paths come from the environment.
import os
import re
import sys

import klayout.db as db

environment = os.environ
lefs = [environment["TECH_LEF"], environment["CELL_LEF"]] + environment["MACRO_LEFS"].split()
libraries = [environment["CELL_GDS"]] + environment["MACRO_GDS"].split()

technology = db.Technology()
technology.load(environment["LAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.map_file = environment["LAYER_MAP"]

layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

views = []
for path in libraries:
    view = db.Layout()
    view.read(path)
    views.append(view)


def find_view(name):
    for view in views:
        if view.has_cell(name):
            return view.cell(name)
    return None


# A partition's layout holds cells that the top uses too (standard cells, vias), so its children are
# matched to the top's by name instead of copied a second time.
def adopt(target, source):
    target.clear()
    target.copy_shapes(source)
    for instance in source.each_inst():
        child = source.layout().cell(instance.cell_index)
        if layout.has_cell(child.name):
            own = layout.cell(child.name)
        else:
            own = layout.create_cell(child.name)
            adopt(own, child)
        array = instance.cell_inst.dup()
        array.cell_index = own.cell_index()
        target.insert(array)


masters = set()
for path in lefs:
    masters.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))

placed = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.name in masters]
missing = []
for cell in placed:
    view = find_view(cell.name)
    if view is None:
        missing.append(cell.name)
        continue
    adopt(cell, view)

if missing:
    sys.exit("no layout for " + ", ".join(sorted(missing)))
layout.write(globals()["gds"])
print(f"gds: {top.name} with {len(placed)} cell views merged")
