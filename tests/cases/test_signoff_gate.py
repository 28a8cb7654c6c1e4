#!/usr/bin/env python3
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GATE = ROOT / "checks" / "signoff_gate.py"
STEPS = "lane,top-signoff,own-checks"
PASS_LANE = "SIGNOFF PASS ulc_lane: 28 passed; not applicable: frozen"
PASS_TOP = "SIGNOFF PASS ulc: 30 passed; not applicable: frozen"

CASES = [
    # name, gate file (None: missing), lane log, top log, expected exit, expected text
    ("all_pass", "pass lane\npass top-signoff\npass own-checks\n", PASS_LANE, PASS_TOP, 0, "sign-off gate: pass"),
    ("own_check_failed", "pass lane\npass top-signoff\nfail own-checks\n", PASS_LANE, PASS_TOP, 1,
     "step own-checks failed"),
    ("step_missing", "pass lane\npass top-signoff\n", PASS_LANE, PASS_TOP, 1, "step own-checks did not run"),
    ("no_gate_file", None, PASS_LANE, PASS_TOP, 1, "no gate file"),
    ("unparsed_line", "pass lane\npass top-signoff\npass own-checks\nok\n", PASS_LANE, PASS_TOP, 1,
     "unparsed line"),
    ("unknown_step", "pass lane\npass top-signoff\npass own-checks\npass extra\n", PASS_LANE, PASS_TOP, 1,
     "step extra is not a step"),
    ("top_fail", "pass lane\npass top-signoff\npass own-checks\n", PASS_LANE,
     "SIGNOFF FAIL ulc (not signed off): 29 passed; failed: slack", 1, "ulc: SIGNOFF FAIL"),
    ("lane_log_empty", "pass lane\npass top-signoff\npass own-checks\n", "", PASS_TOP, 1, "no sign-off log"),
    ("other_level", "pass lane\npass top-signoff\npass own-checks\n", PASS_LANE,
     "SIGNOFF PASS ulc_eco: 30 passed", 1, "ulc: SIGNOFF PASS ulc_eco"),
    ("pass_not_last", "pass lane\npass top-signoff\npass own-checks\n", PASS_LANE,
     PASS_TOP + "\nTraceback (most recent call last):", 1, "ulc: Traceback"),
]


def run(name, gate, lane, top):
    folder = Path(tempfile.mkdtemp(prefix=f"gate_{name}_"))
    if gate is not None:
        (folder / "gate.txt").write_text(gate)
    (folder / "ulc_lane.log").write_text(lane + ("\n" if lane else ""))
    (folder / "ulc.log").write_text(top + "\n")
    result = subprocess.run([sys.executable, str(GATE), str(folder / "gate.txt"), STEPS,
                             str(folder / "ulc_lane.log"), str(folder / "ulc.log")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    failed = 0
    for name, gate, lane, top, code, text in CASES:
        status, output = run(name, gate, lane, top)
        good = status == code and text in output
        failed += not good
        print(f"{'ok' if good else 'FAIL'}: {name} (exit {status})")
        if not good:
            print(output)
    print(f"{len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
