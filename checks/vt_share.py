import os
import re
import sys
from pathlib import Path

LIMIT = 35.0
LANES = 8
MACROS = {"fakeram_256x128", "fakeram_256x64", "ulc_lane"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class CheckError(Exception):
    pass


def count_flavours(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    counts = {"L": 0, "R": 0, "SL": 0}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or not line.startswith(" ") or line.startswith("    ") or words[0] in KEYWORDS:
            continue
        cell = words[0]
        flavour = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", cell)
        if flavour and not PHYSICAL.match(cell):
            counts[flavour.group(1)] += 1
        elif not flavour and cell not in MACROS:
            raise CheckError(f"{path}:{number}: unknown cell {cell}")
    if not sum(counts.values()):
        raise CheckError(f"{path} has no cell of the kit")
    return counts


def main():
    lane_netlist = os.environ.get("LANE_NETLIST", "build/ulc_lane/ulc_lane.v")
    top_netlist = os.environ.get("TOP_NETLIST", "build/checks/ulc_place.v")
    try:
        lane = count_flavours(lane_netlist)
        top = count_flavours(top_netlist)
    except CheckError as error:
        print(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1
    strip = {flavour: LANES * lane[flavour] + top[flavour] for flavour in lane}

    print(f"{'level':6} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'cells':>8} {'SLVT %':>7}")
    failed = 0
    for name, counts in (("lane", lane), ("top", top), ("strip", strip)):
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total
        verdict = "ok" if share <= LIMIT else f"over {LIMIT:.0f}%"
        failed += share > LIMIT
        print(f"{name:6} {counts['L']:8} {counts['R']:8} {counts['SL']:8} {total:8} {share:7.1f}  {verdict}")
    print(f"lane {lane_netlist}, top {top_netlist}")
    print(f"{3 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
