"""lib_diff.py against a model and spoilt copies of it, made from the strip's slow model."""
import os
import re
import subprocess
import sys
from pathlib import Path

from tally import Tally, missing

MODEL = Path(os.environ.get("HANDOFF", "build/handoff")) / "ulc_slow.lib"
SCRATCH = Path(os.environ.get("SCRATCH", "build/checks/lib_diff_cases"))


def drop_arc(text):
    """The first timing group of du_valid goes."""
    pin = text.index('pin("du_valid")')
    start = text.index("timing() {", pin)
    end = text.index("\n      }\n", start) + len("\n      }\n")
    return text[:start] + text[end:]


def shift_delay(text):
    """Every value of du_valid's first delay table grows by 25 ps."""
    pin = text.index('pin("du_valid")')
    start = text.index("cell_rise(", pin)
    end = text.index(");", start)
    table = re.sub(r"-?\d+(?:\.\d+)?", lambda m: f"{float(m.group(0)) + 25:.2f}",
                   text[start:end].split("values(", 1)[1])
    return text[:start] + text[start:end].split("values(", 1)[0] + "values(" + table + text[end:]


def run(first, second):
    result = subprocess.run([sys.executable, "flow/handoff/lib_diff.py", str(first), str(second)],
                            capture_output=True, text=True, check=False)
    largest = re.search(r"^largest difference ([\d.]+) ps", result.stdout, re.M)
    return result.returncode, float(largest.group(1)) if largest else None, result.stdout + result.stderr


def main():
    if not MODEL.is_file():
        return missing(MODEL)
    SCRATCH.mkdir(parents=True, exist_ok=True)
    text = MODEL.read_text()
    tally = Tally()

    code, largest, output = run(MODEL, MODEL)
    tally.case("same", code == 0 and largest == 0.0, f"exit {code}, {largest} ps", "exit 0, 0 ps", output)

    path = SCRATCH / "arc_dropped.lib"
    path.write_text(drop_arc(text))
    code, largest, output = run(MODEL, path)
    tally.case("arc_dropped", code == 1, f"exit {code}", "exit 1", output)

    path = SCRATCH / "delay_shifted.lib"
    path.write_text(shift_delay(text))
    code, largest, output = run(MODEL, path)
    tally.case("delay_shifted", code == 0 and largest is not None and abs(largest - 25) < 0.02,
               f"exit {code}, {largest} ps", "exit 0, 25 ps", output)

    code, largest, output = run(MODEL, SCRATCH / "none.lib")
    tally.case("missing", code != 0, f"exit {code}", "a failure", output)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
