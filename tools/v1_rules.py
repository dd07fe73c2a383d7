#!/usr/bin/env python3
"""Measure two of the kit's V1 rules over a whole layout.

The flow's KLayout deck has lines for these rules that cannot report the
cases measured here, and sign-off runs that deck on sample windows of a
large die. This script reads the GDS flat, over the whole die:

  V1.S.1     V1 cuts on neighbouring M2 tracks that are partly aligned
             (their x spans overlap and differ) must be 27 nm apart; the
             deck's 27 nm line takes away its own result and reports none.
             Cuts on one track, and fully aligned ones, must be 18 nm
             apart, and cuts that overlap without being equal are counted
             as a fault of this rule.
  V1.M1.EN.1 M1 encloses each V1 cut by 2 nm on both of two opposite
             sides, and by 5 nm on both of two opposite sides or with a
             piece at least 5 nm deep beside the cut, as the deck's two
             lines for the rule intend.

Cuts that meet corner to corner have bounds that the deck's own lines
measure, and are not measured here.

Layers are the kit's GDS numbers (M1 19/0, V1 21/0, M2 20/0). Each fault is
printed with the centre of its cut, or of the two facing edges, in um; the last lines give
the counts as 'figure NAME VALUE', and the exit status is 1 when any rule
is broken. A layout without V1 cuts is an error, not a pass.

Usage: v1_rules.py GDS [--window X0 Y0 X1 Y1] [--list N]
"""

import argparse
import sys

import klayout.db as db

M1, V1 = (19, 0), (21, 0)
ALIGNED_NM, NOT_ALIGNED_NM = 18.0, 27.0
ENCLOSURE_NM = (2.0, 5.0)


def flat_region(layout, top, layer, window):
    """The shapes of one layer, flat, as single polygons"""
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if window is None:
        region = db.Region(top.begin_shapes_rec(index))
    else:
        region = db.Region(top.begin_shapes_rec_overlapping(index, window))
    return region


def short_side(cuts, merged_m1, dx, dy):
    """Cuts whose M1 enclosure towards (dx, dy) is less than |dx| + |dy|.

    A cut lies inside M1 (a cut outside it breaks another rule), so its
    enclosure on one side reaches d exactly when the cut moved by d on that
    side stays inside M1."""
    moved = cuts.moved(dx, dy)
    moved.merged_semantics = False
    outside = moved - merged_m1
    hit = moved.interacting(outside)
    hit.merged_semantics = False
    return hit.moved(-dx, -dy)


def enclosure_faults(cuts, m1, dbu):
    """Cuts without 2 nm of M1 on both of two opposite sides, and cuts with
    neither 5 nm on both of two opposite sides nor a piece of M1 at least
    5 nm deep and 4.5 nm wide beside them"""
    merged = m1.merged()
    small = round(ENCLOSURE_NM[0] / 1000 / dbu)
    large = round(ENCLOSURE_NM[1] / 1000 / dbu)
    sides = {}
    for name, (ux, uy) in {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}.items():
        for depth in (small, large):
            sides[name, depth] = short_side(cuts, merged, ux * depth, uy * depth).merged()

    def no_pair(depth):
        across = sides["west", depth] + sides["east", depth]
        along = sides["south", depth] + sides["north", depth]
        return across.merged() & along.merged()

    opening = round(ENCLOSURE_NM[1] / 2 / 1000 / dbu) - 1
    band = ((merged & cuts.sized(large)) - cuts).sized(-opening).sized(opening)
    no_band = cuts.not_interacting(band.sized(1))
    faults = cuts.interacting(no_pair(small) + (no_band.merged() & no_pair(large)))
    faults.merged_semantics = False
    return faults


def spacing_faults(cuts, dbu):
    """Cut pairs out of step: overlapping cuts that differ, and cuts under
    18 nm apart on one track or under 27 nm apart on neighbouring tracks
    where partly aligned.

    Cuts are merged first, as the deck reads them. Each pair of merged cuts
    comes with its two facing edges whole, which give their spans: two
    horizontal edges face each other across neighbouring tracks, where x
    spans that overlap and differ ask for 27 nm and equal ones for 18 nm;
    two vertical edges face each other along one track, which asks for
    18 nm. Cuts that meet corner to corner have bounds that the deck's own
    lines measure. Returns (gap in nm, box, box)."""
    limit = round(NOT_ALIGNED_NM / 1000 / dbu)
    aligned = round(ALIGNED_NM / 1000 / dbu)
    drawn = {cut.bbox() for cut in cuts.each()}
    merged = cuts.merged()
    unique = {}
    for cut in merged.each():
        box = cut.bbox()
        if not cut.is_box() or box not in drawn:
            unique[(box.left, box.bottom, 0)] = (0.0, box, box)
    for pair in merged.space_check(limit, True, db.Metrics.Projection).each():
        a, b = pair.first.bbox(), pair.second.bbox()
        gap = pair.distance()
        if a.height() == 0 and b.height() == 0:
            if (a.left, a.right) == (b.left, b.right) and gap >= aligned:
                continue
        elif a.width() == 0 and b.width() == 0:
            if (a.bottom, a.top) == (b.bottom, b.top) and gap >= aligned:
                continue
        else:
            raise RuntimeError(f"edge pair {pair} is neither horizontal nor vertical")
        key = tuple(sorted(((a.left, a.bottom), (b.left, b.bottom))))
        if key not in unique or gap * dbu * 1000 < unique[key][0]:
            unique[key] = (gap * dbu * 1000, a, b)
    return sorted(unique.values(), key=lambda f: (f[1].center().x, f[1].center().y))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--list", type=int, default=20, help="faults printed per rule")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"error: {args.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    window = None
    if args.window:
        window = db.DBox(*args.window).to_itype(dbu)

    cuts = flat_region(layout, top, V1, window)
    cuts.merged_semantics = False
    m1 = flat_region(layout, top, M1, None if window is None else window.enlarged(400, 400))
    if cuts.is_empty():
        sys.exit(f"error: no V1 cuts in {args.gds}")
    if m1.is_empty():
        sys.exit(f"error: no M1 in {args.gds}")
    print(f"layout {top.name}: {cuts.count()} V1 cuts")

    def um(point):
        return f"({point.x * dbu:.3f}, {point.y * dbu:.3f})"

    enclosure = enclosure_faults(cuts, m1, dbu)
    for cut in list(enclosure.each())[:args.list]:
        box = cut.bbox()
        print(f"V1.M1.EN.1 cut {box.width() * dbu * 1000:.0f} x {box.height() * dbu * 1000:.0f} nm at {um(box.center())}")

    spacing = spacing_faults(cuts, dbu)
    for gap, a, b in spacing[:args.list]:
        if a == b:
            print(f"V1.S.1 overlapping cuts out of step at {um(a.center())}")
        else:
            print(f"V1.S.1 {gap:.1f} nm between edges at {um(a.center())} and {um(b.center())}")
    if spacing:
        print(f"V1.S.1 smallest gap {min(f[0] for f in spacing):.1f} nm")

    print(f"figure v1_cuts {cuts.count()}")
    print(f"figure v1_m1_enclosure_faults {enclosure.count()}")
    print(f"figure v1_spacing_faults {len(spacing)}")
    failed = enclosure.count() or spacing
    print("FAIL  v1_rules" if failed else "PASS  v1_rules")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
