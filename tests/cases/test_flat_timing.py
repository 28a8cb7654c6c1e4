import os
import subprocess
import sys
from pathlib import Path

SCRATCH = Path("build/checks/flat_cases")
INPUTS = {
    "CLOCKS": os.environ.get("CLOCKS", "ideal"),
    "TOP_NETLIST": os.environ.get("TOP_NETLIST", "build/checks/ulc_place.v"),
    "TOP_SPEF": os.environ.get("TOP_SPEF", "build/checks/flat/ulc_place.spef"),
    "LANE_NETLIST": os.environ.get("LANE_NETLIST", "build/ulc_lane/place.v"),
    "LANE_SPEF": os.environ.get("LANE_SPEF", "build/checks/flat/ulc_lane_place.spef"),
}


def run_check(name, **changes):
    env = {key: value for key, value in os.environ.items() if not key.startswith("LANE_VIEW_")}
    env.update(INPUTS, SCRATCH=str(SCRATCH / name))
    env.update(changes)
    result = subprocess.run([sys.executable, "tests/cases/flat_timing.py"], env=env,
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def main():
    for name in ("TOP_NETLIST", "TOP_SPEF", "LANE_NETLIST", "LANE_SPEF"):
        if not Path(INPUTS[name]).is_file():
            print(f"{INPUTS[name]} is missing")
            print("0 passed, 1 failed")
            return 1
    cases = [("no_lane_spef", {"LANE_SPEF": str(SCRATCH / "none.spef")}, "LANE_SPEF"),
             ("top_spef_as_lane", {"LANE_SPEF": INPUTS["TOP_SPEF"]}, "no result"),
             ("no_router", {"ROUTER": ""}, "ROUTER is not set")]
    passed = failed = 0
    for name, changes, message in cases:
        code, output = run_check(name, **changes)
        if code == 1 and message in output and "FAIL" in output:
            passed += 1
            print(f"ok {name}: {output.splitlines()[0]}")
        else:
            failed += 1
            print(f"not ok {name}: exit {code}, expected a failure that names {message}")
            print(output[-2000:])
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
