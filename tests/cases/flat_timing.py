import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
FIGURES = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]


def session(router, scratch, lanes, mode, corner, env):
    log = scratch / f"{lanes}_{mode}_{corner}.log"
    env = dict(env, MODE=mode, CORNER=corner)
    command = shlex.split(router) + ["tests/cases/flat_timing.tcl"]
    result = subprocess.run(command, env=env, capture_output=True, text=True, check=False)
    log.write_text(result.stdout + result.stderr)
    match = re.search(r"^result lanes=\S+ mode=\S+ corner=\S+ (.*)$", result.stdout, re.M)
    if result.returncode or not match:
        errors = re.findall(r"^.*(?:Error|ERROR).*$", result.stdout + result.stderr, re.M)
        raise RuntimeError(f"{lanes} {mode} {corner}: exit {result.returncode}, no result; "
                           f"{errors[-1] if errors else 'see ' + str(log)}")
    return {key: float(value) for key, value in re.findall(r"(\w+)=(\S+)", match.group(1))}


def main():
    router = os.environ.get("ROUTER")
    scratch = Path(os.environ.get("SCRATCH", "build/checks/flat"))
    scratch.mkdir(parents=True, exist_ok=True)
    views = {corner: os.environ.get(f"LANE_VIEW_{corner.upper()}") for corner in CORNERS}
    results = {}
    failures = []
    try:
        if not router:
            raise RuntimeError("ROUTER is not set")
        flat_env = {key: value for key, value in os.environ.items() if key != "LANE_LIB"}
        for mode in MODES:
            for corner in CORNERS:
                results["flat", mode, corner] = session(router, scratch, "flat", mode, corner, flat_env)
                if views[corner]:
                    env = dict(flat_env, LANE_LIB=views[corner])
                    results["views", mode, corner] = session(router, scratch, "views", mode, corner, env)
    except RuntimeError as error:
        print(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1

    print(f"{'mode':6} {'corner':6} {'lanes':6} " + " ".join(f"{name:>12}" for name in FIGURES))
    for mode in MODES:
        for corner in CORNERS:
            flat = results["flat", mode, corner]
            print(f"{mode:6} {corner:6} {'flat':6} " + " ".join(f"{flat[name]:12.1f}" for name in FIGURES))
            if ("views", mode, corner) in results:
                view = results["views", mode, corner]
                print(f"{mode:6} {corner:6} {'views':6} " + " ".join(f"{view[name]:12.1f}" for name in FIGURES))
                print(f"{mode:6} {corner:6} {'diff':6} "
                      + " ".join(f"{flat[name] - view[name]:12.1f}" for name in FIGURES))
            for side in ("setup", "hold"):
                if flat[f"{side}_wns"] < 0:
                    failures.append(f"{mode} {corner} {side} {flat[side + '_wns']:.1f} ps")
    for failure in failures:
        print(f"FAIL flat {failure}")
    passed = 2 * len(MODES) * len(CORNERS) - len(failures)
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
