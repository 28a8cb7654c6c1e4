"""check_wells.py against its bad inputs, made from the routed lane's GDS."""
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

from tally import Tally, missing

LANE_GDS = Path(os.environ.get("LANE_GDS", "build/ulc_lane/final.gds"))
SCRATCH = Path(os.environ.get("SCRATCH", "build/checks/wells_cases"))
TAP_PREFIX = "TAPCELL_"
NSELECT = (12, 0)


def run_check(path):
    result = subprocess.run([sys.executable, "checks/check_wells.py", str(path)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def without_taps(layout, window):
    """Deletes the lane's tap instances that touch a window given in um; returns how many."""
    top = layout.top_cell()
    box = db.DBox(*window).to_itype(layout.dbu)
    doomed = [inst for inst in top.each_inst()
              if inst.cell.name.startswith(TAP_PREFIX) and inst.bbox().touches(box)]
    masters = {inst.cell_index for inst in doomed}
    for inst in doomed:
        inst.delete()
    for index in masters:
        if layout.cell(index).parent_cells() == 0:
            layout.delete_cell(index)
    return len(doomed)


def main():
    if not LANE_GDS.is_file():
        return missing(LANE_GDS)
    SCRATCH.mkdir(parents=True, exist_ok=True)

    # the taps at both ends of one short row pair between two SRAM columns
    layout = db.Layout()
    layout.read(str(LANE_GDS))
    removed = without_taps(layout, (117.0, 133.40, 137.2, 133.90))
    bare = SCRATCH / "lane_taps_removed.gds"
    layout.write(str(bare))

    # the lane mirrored in a top of its own, as lanes 4 to 7 stand in the strip
    mirrored = SCRATCH / "lane_mirrored.gds"
    strip = db.Layout()
    strip.read(str(LANE_GDS))
    lane = strip.top_cell()
    top = strip.create_cell("mirrored_top")
    top.insert(db.CellInstArray(lane.cell_index(), db.Trans(db.Trans.M90, lane.bbox().width(), 0)))
    strip.write(str(mirrored))

    # no taps at all
    tapless = SCRATCH / "lane_no_taps.gds"
    layout = db.Layout()
    layout.read(str(LANE_GDS))
    without_taps(layout, (-1.0, -1.0, 1.0e4, 1.0e4))
    layout.write(str(tapless))

    # taps whose n+ diffusion has lost its n-select, so that they tie no well
    unselected = SCRATCH / "lane_taps_unselected.gds"
    layout = db.Layout()
    layout.read(str(LANE_GDS))
    nselect = layout.find_layer(*NSELECT)
    emptied = 0
    for cell in layout.each_cell():
        if cell.name.startswith(TAP_PREFIX):
            emptied += cell.shapes(nselect).size()
            cell.shapes(nselect).clear()
    layout.write(str(unselected))

    # a stray cell beside the top
    stray = SCRATCH / "lane_stray_top.gds"
    layout = db.Layout()
    layout.read(str(LANE_GDS))
    layout.create_cell("stray")
    layout.write(str(stray))

    cases = [("clean", LANE_GDS, 0, "PASS: every one of"),
             ("mirrored", mirrored, 0, "PASS: every one of"),
             (f"taps_removed ({removed} taps)", bare, 1, "n-wells reach no tap"),
             ("no_taps", tapless, 1, "no n-wells or no taps"),
             (f"taps_unselected ({emptied} n-select shapes)", unselected, 1, "hold no n+ tap diffusion"),
             ("stray_top", stray, 1, "2 top cells"),
             ("missing", SCRATCH / "none.gds", 1, "is missing")]
    tally = Tally()
    for name, path, code_expected, message in cases:
        code, output = run_check(path)
        last = output.strip().splitlines()[-1] if output.strip() else "no output"
        tally.case(name, code == code_expected and message in output, f"exit {code}: {last}",
                   f"exit {code_expected} and '{message}'", output)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
