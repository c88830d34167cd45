# Space beside a wide TopMetal2 line: IHP SG13G2 layout rules, TopMetal2, TM2.bR. Where at least one of
# two TopMetal2 lines is wider than 5.0 um and they run side by side over more than 50.0 um, they must
# be 5.0 um apart. The sign-off DRC passed top-12's GDS with two such lines 4.44 um apart, so this
# check stands in for that rule.
#
#   klayout -zz -r checks/wide_space.py -rd gds=IN.gds
#
# The rule's values come from the kit's rule file, the layer from the layer map of the flow (LAYER_MAP).
# Every shape of the layer under the top cell is checked, merged, flat. A layer with no line wider than
# the rule's width leaves nothing to judge and fails, since each top GDS has its 6.0 um supply straps.
# Inductors, which the rule leaves out, are not drawn in the block and not left out here.
import json
import os
import sys

import klayout.db as db

rules_file = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                          "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")


def fail(message):
    print(f"wide space: fail: {message}")
    sys.exit(1)


try:
    rules = json.load(open(rules_file))
    rules = rules.get("drc_rules", rules)
    space, width, run = (float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
except (OSError, ValueError, KeyError) as error:
    fail(f"rule values not read from {rules_file}: {error}")

layer = None
for line in open(os.environ["LAYER_MAP"]):
    fields = line.split()
    if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
        layer = (int(fields[2]), int(fields[3]))
if layer is None:
    fail("TopMetal2's drawing layer not found in " + os.environ["LAYER_MAP"])

path = globals().get("gds")
if not path or not os.path.isfile(path):
    fail(f"no GDS at {path}")
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
dbu = layout.dbu
index = layout.find_layer(*layer)
if index is None:
    fail(f"{path} has no layer {layer[0]}/{layer[1]}")

metal = db.Region(top.begin_shapes_rec(index))
metal.merge()
half = int(round(width / 2 / dbu))
wide = metal.sized(-half).sized(half)
if wide.is_empty():
    fail(f"no TopMetal2 line wider than {width} um in {top.name}: nothing to judge")

# Pairs of facing edges of the metal closer than the space, projected over more than the run, of which
# one edge at least lies on a wide part. Written as a separation of the metal from its own wide part,
# the check found no pair on top-12's GDS in this KLayout, where the wide part overlaps the metal.
wide_edges = wide.edges()
close = metal.space_check(int(round(space / dbu)), False, db.Metrics.Euclidian, None,
                          int(round(run / dbu)) + 1, None)
pairs = [pair for pair in close.each()
         if any((db.Edges([edge]) & wide_edges).length() > 0 for edge in (pair.first, pair.second))]
print(f"wide space: {top.name} in {path}: {metal.count()} TopMetal2 shapes merged, {wide.count()} wider than "
      f"{width} um; rule: {space} um beside them over a run of more than {run} um")
found = 0
for pair in pairs:
    box = pair.bbox()
    found += 1
    gap = pair.distance() * dbu
    print(f"wide space: violation {found}: {gap:.2f} um at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}), "
          f"edges {pair.first.to_dtype(dbu)} and {pair.second.to_dtype(dbu)}")
if found:
    fail(f"{found} violations of {space} um beside a line wider than {width} um")
print("wide space: pass")
