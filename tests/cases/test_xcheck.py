import re
import subprocess
import sys
from pathlib import Path

from tally import Tally

SCRATCH = Path("build/checks/xcheck_cases")


# the DU port's word register loses its reset
def unreset_du_word(text):
    text, count = re.subn(r"^\s*port_word <= '0;\n", "", text, count=1, flags=re.M)
    assert count == 1, "reset of port_word not found"
    return text


def run_check(name, *replacements):
    command = [sys.executable, "checks/xcheck.py", "--scratch", str(SCRATCH / name)]
    for original, copy in replacements:
        command += ["--replace", f"{original}={copy}"]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    outputs = sorted(set(re.findall(r"^X (\w+) =", result.stdout, re.M)))
    return result.returncode, outputs, result.stdout


def main():
    SCRATCH.mkdir(parents=True, exist_ok=True)
    egress = SCRATCH / "ulc_egress.sv"
    egress.write_text(unreset_du_word(Path("rtl/ulc_egress.sv").read_text()))

    cases = [("clean", [], 0, []),
             ("du_word_unreset", [("rtl/ulc_egress.sv", egress)], 1, ["du_data", "du_tag"])]
    tally = Tally()
    for name, replacements, code_expected, outputs_expected in cases:
        code, outputs, text = run_check(name, *replacements)
        tally.case(name, code == code_expected and outputs == outputs_expected,
                   f"exit {code}, X on {outputs or 'no output'}", f"exit {code_expected} and {outputs_expected}", text)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
