# Bad input of checks/wide_space.py: a layout of TopMetal2 lines (134/0 in the kit's layer map) with two
# planted violations of the space beside a wide line and four pairs at the edge of the rule that must
# pass. The check must find the two planted pairs and no other.
#
#   klayout -zz -r tests/cases/wide_space_case.py -rd gds=OUT.gds
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_space_case")
metal = layout.layer(134, 0)


# (x1, y1, x2, y2) of each line in um, a pair to a row
pairs = {
    "planted: top-12's channel, a 6.0 um strap and a 6.0 um channel strap 4.44 um above it":
        [(5.28, 2768.56, 1681.92, 2774.56), (93.38, 2779.0, 1380.78, 2785.0)],
    "planted: a 2.0 um line 4.0 um beside a 6.0 um strap over 100 um":
        [(0.0, 0.0, 200.0, 6.0), (50.0, 10.0, 150.0, 12.0)],
    "passes: 6.0 um lines exactly 5.0 um apart over 1,000 um":
        [(0.0, 100.0, 1000.0, 106.0), (0.0, 111.0, 1000.0, 117.0)],
    "passes: lines of 5.0 um, not wider, 4.0 um apart over 1,000 um":
        [(0.0, 200.0, 1000.0, 205.0), (0.0, 209.0, 1000.0, 214.0)],
    "passes: 6.0 um lines 4.0 um apart over a run of 50.0 um only":
        [(0.0, 300.0, 100.0, 306.0), (50.0, 310.0, 100.0, 316.0)],
    "passes: a 2.0 um line 2.0 um beside a 2.0 um line, the kit's plain space":
        [(0.0, 400.0, 1000.0, 402.0), (0.0, 404.0, 1000.0, 406.0)],
}
for lines in pairs.values():
    for box in lines:
        top.shapes(metal).insert(db.DBox(*box))

layout.write(globals()["gds"])
print(f"wide space case: {top.shapes(metal).size()} lines in {globals()['gds']}")
