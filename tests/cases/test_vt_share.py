import os
import re
import subprocess
import sys
from pathlib import Path

LANE_NETLIST = Path(os.environ.get("LANE_NETLIST", "build/ulc_lane/ulc_lane.v"))
TOP_NETLIST = Path(os.environ.get("TOP_NETLIST", "build/checks/ulc_place.v"))
SCRATCH = Path("build/checks/vt_cases")


def run_check(lane, top):
    env = dict(os.environ, LANE_NETLIST=str(lane), TOP_NETLIST=str(top))
    result = subprocess.run([sys.executable, "tests/cases/vt_share.py"], env=env,
                            capture_output=True, text=True, check=False)
    over = re.findall(r"^(\w+) .* over \d+%$", result.stdout, re.M)
    return result.returncode, over, result.stdout


def main():
    for path in (LANE_NETLIST, TOP_NETLIST):
        if not path.is_file():
            print(f"{path} is missing")
            print("0 passed, 1 failed")
            return 1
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
    passed = failed = 0
    for name, lane, code_expected, over_expected, message in cases:
        code, over, output = run_check(lane, TOP_NETLIST)
        if code == code_expected and over == over_expected and message in output:
            passed += 1
            print(f"ok {name}: exit {code}, over the limit: {over or 'none'}")
        else:
            failed += 1
            print(f"not ok {name}: exit {code}, over {over}, expected exit {code_expected} and {over_expected}")
            print(output[-2000:])
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
