"""Runs the mutant proofs on bad inputs, a mutant with its guard removed, a
comparison without its valid bit, or the estimator without its own checks.
Each must end in a counterexample, not in a pass, an error or a time
limit."""

import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from tally import Tally  # noqa: E402

CASES = ["ingress_reset_bit_unguarded", "ingress_symbol_unreset_unqualified", "estimator_ref_ready_unconstrained"]


def main():
    tally = Tally()
    for case in CASES:
        command = [sys.executable, str(Path(__file__).with_name("mutant_miter.py")), "--scratch",
                   "build/proofs/cases", "--timeout", "1200", case]
        result = subprocess.run(command, capture_output=True, text=True, check=False)
        verdict = re.search(rf"^\w+ {case}: (\w+)", result.stdout, re.M)
        seen = verdict.group(1) if verdict else "no verdict"
        tally.case(case, seen == "FAIL", f"{seen}", "FAIL, a counterexample", result.stdout + result.stderr)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
