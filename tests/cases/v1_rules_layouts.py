#!/usr/bin/env python3
"""Write two small layouts for tools/v1_rules.py (test inputs of the project).

good.gds: a rail with a V1 array that M1 passes by 9 nm at each end, a cut
fully aligned with one of the array's cuts on the next M2 track, and a cut
on an M1 line that ends 2 nm past it with 5 nm on the far side.
bad.gds: the same rail ending flush with its end cut (V1.M1.EN.1), a
second array over it 3 nm out of step (V1.S.1, overlapping and 15 nm
gaps), and a cut on the next track 9 nm out of line with the array's
(V1.S.1, partly aligned, 18 nm apart).

Usage: v1_rules_layouts.py FOLDER
"""

import sys

import klayout.db as db

NM = 4  # database units per nm (0.25 nm grid, as the flow's GDS)


def box(x0, y0, x1, y1):
    return db.Box(x0 * NM, y0 * NM, x1 * NM, y1 * NM)


def rail(cell, m1, v1, x0, x1, y, first_cut, cuts):
    cell.shapes(m1).insert(box(x0, y - 9, x1, y + 9))
    for i in range(cuts):
        x = first_cut + 36 * i
        cell.shapes(v1).insert(box(x, y - 9, x + 18, y + 9))


def write(path, bad):
    layout = db.Layout()
    layout.dbu = 1.0 / 1000 / NM
    top = layout.create_cell("v1_case")
    m1, v1 = layout.layer(19, 0), layout.layer(21, 0)
    if bad:
        rail(top, m1, v1, 0, 1000, 0, 0, 20)
        rail(top, m1, v1, 0, 1000, 0, 3, 20)
        x = 9 + 36 * 4 + 9
    else:
        rail(top, m1, v1, 0, 1000, 0, 9, 20)
        x = 9 + 36 * 4
    # a cut on the M2 track above the rail's, on a vertical M1 line
    top.shapes(m1).insert(box(x, 25, x + 18, 70))
    top.shapes(v1).insert(box(x, 27, x + 18, 45))
    layout.write(path)


folder = sys.argv[1]
write(f"{folder}/good.gds", False)
write(f"{folder}/bad.gds", True)
