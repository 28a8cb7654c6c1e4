import os
import re
import subprocess
import sys
from pathlib import Path

from tally import Tally, missing

LANE_NETLIST = Path(os.environ.get("LANE_NETLIST", "build/ulc_lane/ulc_lane.v"))
TOP_NETLIST = Path(os.environ.get("TOP_NETLIST", "build/checks/ulc_place.v"))
SCRATCH = Path("build/checks/vt_cases")


def run_check(lane, top):
    env = dict(os.environ, LANE_NETLIST=str(lane), TOP_NETLIST=str(top))
    result = subprocess.run([sys.executable, "checks/vt_share.py"], env=env,
                            capture_output=True, text=True, check=False)
    over = re.findall(r"^(\w+) .* over \d+%$", result.stdout, re.M)
    return result.returncode, over, result.stdout


def main():
    for path in (LANE_NETLIST, TOP_NETLIST):
        if not path.is_file():
            return missing(path)
    SCRATCH.mkdir(parents=True, exist_ok=True)
    text = LANE_NETLIST.read_text()
    faster = SCRATCH / "lane_lvt_to_slvt.v"
    faster.write_text(re.sub(r"_ASAP7_75t_L\b", "_ASAP7_75t_SL", text))
    stranger = SCRATCH / "lane_unknown_cell.v"
    stranger.write_text(text.replace("\nendmodule", "\n DFFX9_OTHER_KIT u_stranger (.D(clk));\nendmodule", 1))

    cases = [("clean", LANE_NETLIST, 0, [], "3 passed"),
             ("lvt_to_slvt", faster, 1, ["lane", "strip"], "over"),
             ("unknown_cell", stranger, 1, [], "unknown cell DFFX9_OTHER_KIT"),
             ("no_netlist", SCRATCH / "none.v", 1, [], "is missing")]
    tally = Tally()
    for name, lane, code_expected, over_expected, message in cases:
        code, over, output = run_check(lane, TOP_NETLIST)
        tally.case(name, code == code_expected and over == over_expected and message in output,
                   f"exit {code}, over the limit: {over or 'none'}", f"exit {code_expected} and {over_expected}", output)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
