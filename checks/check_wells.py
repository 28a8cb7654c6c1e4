"""Every n-well of a GDS reaches a tap cell.

Runs beside the sign-off command's well check (Own checks, Wells). The wells
are the merged shapes of the n-well layer over the whole flattened layout; a
well reaches a tap when the outline of a tap cell instance touches it and an
n+ tap diffusion (active under n-select) lies in it.
"""
import os
import sys

import klayout.db as db

NWELL = (1, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)
TAP_PATTERN = os.environ.get("TAP_PATTERN", "TAPCELL_ASAP7_75t_*")


def untapped_wells(layout, top):
    """The merged n-wells of top, the tap outlines, and the wells that no tap touches."""
    layer = layout.find_layer(*NWELL)
    if layer is None:
        raise ValueError("the layout has no n-well layer %d/%d" % NWELL)
    wells = db.Region(top.begin_shapes_rec(layer))
    wells.merge()
    taps = db.Region()
    found = top.begin_instances_rec()
    found.targets = TAP_PATTERN
    while not found.at_end():
        cell = layout.cell(found.inst_cell().cell_index())
        taps.insert(cell.bbox().transformed(found.trans() * found.inst_trans()))
        found.next()
    return wells, taps, wells.not_interacting(taps)


def undiffused_wells(layout, top, wells):
    """The wells in which no n+ diffusion (active under n-select) lies, which no tap then ties."""
    shapes = []
    for spec in (ACTIVE, NSELECT):
        layer = layout.find_layer(*spec)
        shapes.append(db.Region(top.begin_shapes_rec(layer)) if layer is not None else db.Region())
    ties = shapes[0] & shapes[1] & wells
    return wells.not_interacting(ties)


def places(layout, wells):
    """The lower left corners of the first five wells, in um."""
    dbu = layout.dbu
    return ", ".join(f"{box.left * dbu:.3f},{box.bottom * dbu:.3f} um"
                     for box in (poly.bbox() for poly in list(wells.each())[:5]))


def main(argv):
    if len(argv) != 2:
        print("usage: check_wells.py LAYOUT.gds")
        return 1
    path = argv[1]
    if not os.path.isfile(path):
        print(f"{path} is missing")
        return 1
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL: {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), so the layout is unclear")
        return 1
    top = tops[0]
    wells, taps, bare = untapped_wells(layout, top)
    print(f"{path}: cell {top.name}, {wells.count()} n-wells, {taps.count()} taps")
    if wells.is_empty() or taps.is_empty():
        print("FAIL: no n-wells or no taps were found, so nothing was checked")
        return 1
    if bare.count():
        print(f"FAIL: {bare.count()} n-wells reach no tap, at {places(layout, bare)}")
        return 1
    undiffused = undiffused_wells(layout, top, wells)
    if undiffused.count():
        print(f"FAIL: {undiffused.count()} n-wells hold no n+ tap diffusion, at {places(layout, undiffused)}")
        return 1
    print(f"PASS: every one of {wells.count()} n-wells reaches a tap and holds n+ tap diffusion")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
