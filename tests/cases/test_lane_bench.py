"""Runs the lane's own bench on the RTL and on four mutants of the lane that
the strip's bench cannot tell apart. The RTL must pass and every mutant must
fail."""

import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from tally import Tally

SCRATCH = Path(os.environ.get("SCRATCH", "build/checks/lane_bench_cases"))
MODELS = ["rtl/sim/fakeram_256x128.sv", "rtl/sim/fakeram_256x64.sv", "rtl/sim/ICGx1_ASAP7_75t_R.sv",
          "rtl/sim/DLLx1_ASAP7_75t_R.sv"]
BENCH = "tb/ulc_lane_tb.sv"


def replace_once(text, old, new):
    assert text.count(old) == 1, f"{old!r} not found once"
    return text.replace(old, new)


# lane draw 19: held_valid set in every cycle out of reset
def held_valid_set(text):
    return replace_once(text, "    end else begin\n      read_pending <= buf_rd;",
                        "    end else begin\n      held_valid <= 1'b1;\n      read_pending <= buf_rd;")


# lane draw 23: read_pending stuck at 1
def read_pending_stuck(text):
    return replace_once(text, "      if (read_pending) begin\n        buf_data", "      if (1'b1) begin\n        buf_data")


# lane draw 103: the sweep stays at entry 0
def sweep_stuck(text):
    return replace_once(text, "sweep_index <= sweep_index + 5'd1;", "sweep_index <= sweep_index + 5'd0;")


# lane draw 28: the result queue pops while the statistics unit is not ready
def pop_not_ready(text):
    return replace_once(text, "assign update_taken = update_valid && update_ready;",
                        "assign update_taken = update_valid && !update_ready;")


def run_bench(name, original, copy):
    simulator = os.environ.get("SIMULATE")
    if not simulator:
        return None, "SIMULATE is not set"
    files = json.loads(Path("designs/ulc_lane.json").read_text())["files"]
    if copy:
        files[files.index(original)] = str(copy)
    command = shlex.split(simulator) + files + MODELS + [BENCH]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=600)
    log = result.stdout + result.stderr
    (SCRATCH / f"{name}.log").write_text(shlex.join(command) + "\n" + log)
    if re.search(r"^BENCH PASS$", result.stdout, re.M) and "BENCH FAIL" not in log and result.returncode == 0:
        return "pass", log
    if "BENCH FAIL" in log:
        return "fail", log
    return "broken", log


def main():
    SCRATCH.mkdir(parents=True, exist_ok=True)
    cases = [("rtl", None, None, "pass")]
    for name, original, mutate in (("held_valid_set", "rtl/lane_buffer.sv", held_valid_set),
                                   ("read_pending_stuck", "rtl/lane_buffer.sv", read_pending_stuck),
                                   ("sweep_stuck", "rtl/lane_buffer.sv", sweep_stuck),
                                   ("pop_not_ready", "rtl/lane_estimator.sv", pop_not_ready)):
        copy = SCRATCH / name / Path(original).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(mutate(Path(original).read_text()))
        cases.append((name, original, copy, "fail"))

    tally = Tally()
    for name, original, copy, expected in cases:
        seen, log = run_bench(name, original, copy)
        reason = [line for line in log.splitlines() if line.startswith("BENCH")]
        tally.case(name, seen == expected, f"{seen} ({reason[-1] if reason else 'no verdict'})",
                   f"{expected}", log)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
