# Streams the routed DEF to GDS and puts the cells' and memories' own layouts in place of their abstracts.
# klayout -zz -r flow/gds.py -rd def=IN.def -rd gds=OUT.gds; kit paths come from the environment.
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

views = db.Layout()
for path in libraries:
    views.read(path)

masters = set()
for path in lefs:
    masters.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    view = views.cell(cell.name)
    if view is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(view)

if missing:
    sys.exit("no layout for " + ", ".join(sorted(missing)))
layout.write(globals()["gds"])
print(f"gds: {top.name} with {len(masters & {c.name for c in layout.each_cell()})} cell views merged")
