import math
import os
import re
import shlex
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
# clk_mean is the mean clock arrival at the registers that the port budgets count from: the flat run
# counts the lanes' registers into it, the run on views only the top's. clk_ref_late and clk_ref_early
# are the late and early arrival at the register pin nearest that mean, which the constraints name
# as the budgets' reference pin; each run may take another pin.
FIGURES = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "boundary_setup", "boundary_hold", "clk_mean",
           "clk_ref_late", "clk_ref_early"]
CHECKS = ["setup", "hold", "boundary_setup", "boundary_hold"]
LANE_CHECKS = ["lane_setup", "lane_hold"]


def check_file(name, path):
    file = Path(path)
    if not file.is_file() or not os.access(file, os.R_OK):
        raise RuntimeError(f"{name} {path} is missing or unreadable")
    if file.stat().st_size == 0:
        raise RuntimeError(f"{name} {path} is empty")


def place(pin):
    match = re.match(r"(u_lane\d+)/([^/]+)$", pin)
    if match:
        return match.group(1) + " pin"
    match = re.match(r"(u_lane\d+)/", pin)
    return match.group(1) if match else "top"


def kind(start, end):
    places = {place(start), place(end)}
    if places == {"top"}:
        return "top"
    if len(places) == 1 and not places & {f"u_lane{index} pin" for index in range(8)}:
        return "inside " + places.pop()
    return "boundary"


def session(router, scratch, lanes, mode, corner, env):
    log = scratch / f"{lanes}_{mode}_{corner}.log"
    env = dict(env, MODE=mode, CORNER=corner)
    command = shlex.split(router) + ["checks/flat_timing.tcl"]
    result = subprocess.run(command, env=env, capture_output=True, text=True, check=False)
    text = result.stdout + result.stderr
    log.write_text(text)
    label = f"{lanes} {mode} {corner}"
    match = re.search(r"^result lanes=\S+ mode=\S+ corner=\S+ (.*)$", result.stdout, re.M)
    if result.returncode or not match:
        errors = (re.findall(r"^.*\[ERROR .*$", text, re.M) or re.findall(r"^.*flat timing: .*$", text, re.M)
                  or re.findall(r"^.*(?:Error|ERROR).*$", text, re.M))
        raise RuntimeError(f"{label}: exit {result.returncode}, no result; "
                           f"{errors[-1].strip() if errors else 'see ' + str(log)}")
    figures = dict(re.findall(r"(\w+)=(\S+)", match.group(1)))
    names = FIGURES + (LANE_CHECKS if lanes == "flat" else [])
    values = {}
    for name in names:
        try:
            values[name] = float(figures[name])
        except (KeyError, ValueError):
            values[name] = math.nan
        if not math.isfinite(values[name]):
            raise RuntimeError(f"{label}: unparsed result, {name} is {figures.get(name, 'missing')}; see {log}")
    paths = {}
    for check, slack, start, end in re.findall(r"^worst (\w+) slack=(\S+) from=(\S+) to=(\S+)$", result.stdout, re.M):
        paths[check] = (float(slack), start, end)
    if set(paths) != set(CHECKS + (LANE_CHECKS if lanes == "flat" else [])):
        raise RuntimeError(f"{label}: unparsed result, worst paths of {sorted(paths)}; see {log}")
    references = re.findall(r"^reference pin=(\S+)$", result.stdout, re.M)
    if len(references) != 1:
        raise RuntimeError(f"{label}: unparsed result, {len(references)} reference pins; see {log}")
    paths["reference"] = references[0]
    return values, paths


def main():
    router = os.environ.get("ROUTER")
    scratch = Path(os.environ.get("SCRATCH", "build/checks/flat"))
    views = {corner: os.environ.get(f"LANE_VIEW_{corner.upper()}") for corner in CORNERS}
    lane_spefs = {corner: os.environ.get(f"LANE_SPEF_{corner.upper()}") or os.environ.get("LANE_SPEF", "")
                  for corner in CORNERS}
    inputs = []
    results = {}
    failures = []
    try:
        if not router:
            raise RuntimeError("ROUTER is not set")
        names = ["TOP_DB"] if os.environ.get("TOP_DB") else []
        for name in names + ["TOP_NETLIST", "TOP_SPEF", "LANE_NETLIST"]:
            check_file(name, os.environ.get(name, ""))
            inputs.append((name, os.environ[name]))
        for corner in CORNERS:
            files = lane_spefs[corner].split()
            if len(files) not in (1, 8):
                raise RuntimeError(f"LANE_SPEF of {corner} names {len(files)} files, not 1 or 8")
            for index, file in enumerate(files):
                name = f"LANE_SPEF of {corner}" + (f", u_lane{index}" if len(files) > 1 else "")
                check_file(name, file)
                inputs.append((name, file))
            if views[corner]:
                check_file(f"LANE_VIEW_{corner.upper()}", views[corner])
                inputs.append((f"LANE_VIEW_{corner.upper()}", views[corner]))
        stamps = {path: Path(path).stat().st_mtime for _, path in inputs}
        scratch.mkdir(parents=True, exist_ok=True)

        flat_env = {key: value for key, value in os.environ.items() if key != "LANE_LIB"}
        for mode in MODES:
            for corner in CORNERS:
                env = dict(flat_env, LANE_SPEF=lane_spefs[corner])
                results["flat", mode, corner] = session(router, scratch, "flat", mode, corner, env)
                if views[corner]:
                    env = dict(flat_env, LANE_LIB=views[corner])
                    results["views", mode, corner] = session(router, scratch, "views", mode, corner, env)

        # another build may rewrite its layouts while the sessions run
        for path, stamp in stamps.items():
            if Path(path).stat().st_mtime != stamp:
                raise RuntimeError(f"{path} changed during the run")
    except (RuntimeError, OSError) as error:
        print(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1

    columns = FIGURES + LANE_CHECKS
    lines = ["inputs"]
    for name, path in inputs:
        stamp = datetime.fromtimestamp(stamps[path], timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
        lines.append(f"{name:24} {stamp}  {path}")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'lanes':6} " + " ".join(f"{name:>14}" for name in columns))
    for mode in MODES:
        for corner in CORNERS:
            flat = results["flat", mode, corner][0]
            rows = [("flat", flat)]
            if ("views", mode, corner) in results:
                view = results["views", mode, corner][0]
                rows += [("views", view), ("diff", {name: flat[name] - view[name] for name in FIGURES})]
            for lanes, values in rows:
                lines.append(f"{mode:6} {corner:6} {lanes:6} "
                             + " ".join(f"{values[name]:14.1f}" if name in values else f"{'-':>14}" for name in columns))
            for side in ("setup", "hold"):
                if flat[f"{side}_wns"] < 0:
                    failures.append(f"{mode} {corner} {side} {flat[side + '_wns']:.1f} ps")

    lines.append("")
    lines.append("worst paths")
    for (lanes, mode, corner), (_, paths) in results.items():
        for check in CHECKS + LANE_CHECKS:
            if check not in paths:
                continue
            slack, start, end = paths[check]
            lines.append(f"{lanes:6} {mode:6} {corner:6} {check:15} {slack:9.1f} {kind(start, end):16} {start} -> {end}")
    lines.append("")
    lines.append("reference pins of the clk budgets")
    for (lanes, mode, corner), (_, paths) in results.items():
        lines.append(f"{lanes:6} {mode:6} {corner:6} {paths['reference']}")
    summary = "\n".join(lines) + "\n"
    (scratch / "summary.txt").write_text(summary)
    print(summary, end="")

    for failure in failures:
        print(f"FAIL flat {failure}")
    passed = 2 * len(MODES) * len(CORNERS) - len(failures)
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
