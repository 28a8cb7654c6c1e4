"""check_liberty.py against bad timing models, made from the strip's slow model."""
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from tally import Tally, missing

HANDOFF = Path(os.environ.get("HANDOFF", "build/handoff"))
SCRATCH = Path(os.environ.get("SCRATCH", "build/checks/liberty_cases"))
SHIFT_PS = 20.0


def pin_group(text, name):
    start = text.find(f'    pin("{name}") {{\n')
    assert start >= 0, f"pin {name} not found"
    end = text.index("\n    }\n", start) + len("\n    }\n")
    return start, end


def later_output(text):
    """Every clock-to-output delay of du_valid grows by 20 ps."""
    start, end = pin_group(text, "du_valid")

    def shifted(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + SHIFT_PS:g}",
                         match.group(2))
        return match.group(1) + numbers

    block, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", shifted, text[start:end])
    assert count, "du_valid has no delay tables"
    return text[:start] + block + text[end:]


def no_arcs(text):
    """ru_valid[3] keeps its pin and loses its checks."""
    start, end = pin_group(text, "ru_valid[3]")
    block = text[start:end]
    first = block.find("      timing() {")
    assert first >= 0, "ru_valid[3] has no timing groups"
    return text[:start] + block[:first] + "    }\n" + text[end:]


def run_check(handoff, scratch, corners):
    env = dict(os.environ, HANDOFF=str(handoff), SCRATCH=str(scratch))
    result = subprocess.run([sys.executable, "checks/check_liberty.py", *corners], env=env, capture_output=True,
                            text=True, check=False)
    verdicts = re.findall(r"^(PASS|FAIL) liberty (\w+): (.*)$", result.stdout, re.M)
    return result.returncode, verdicts, result.stdout + result.stderr


def main():
    slow = HANDOFF / "ulc_slow.lib"
    if not slow.is_file():
        return missing(slow)
    if not os.environ.get("ROUTER"):
        print("set ROUTER to the command that runs a timing script")
        print("0 passed, 1 failed")
        return 1
    SCRATCH.mkdir(parents=True, exist_ok=True)
    text = slow.read_text()
    cases = [("clean", HANDOFF, ["slow", "typical", "fast"], "PASS", None)]
    for name, mutate, expected in (("later_output", later_output, "du_valid setup"),
                                   ("no_arcs", no_arcs, "ru_valid[3] setup rise is timed in the layout only")):
        folder = SCRATCH / name
        folder.mkdir(exist_ok=True)
        (folder / "ulc_slow.lib").write_text(mutate(text))
        cases.append((name, folder, ["slow"], "FAIL", expected))
    empty = SCRATCH / "missing"
    shutil.rmtree(empty, ignore_errors=True)
    empty.mkdir()
    cases.append(("missing", empty, ["slow"], "FAIL", "is missing"))

    tally = Tally()
    for name, folder, corners, verdict, detail in cases:
        code, verdicts, output = run_check(folder, SCRATCH / f"{name}_run", corners)
        seen = {corner: (result, note) for result, corner, note in verdicts}
        good = sorted(seen) == sorted(corners) and all(result == verdict for result, _ in seen.values())
        good = good and (code != 0) == (verdict == "FAIL") and (detail is None or detail in output)
        largest = re.findall(r"largest difference (\S+ ps)", output)
        tally.case(name, good, f"exit {code}, {', '.join(f'{c} {r}' for c, (r, _) in sorted(seen.items()))}"
                   + (f", largest {', '.join(largest)}" if largest else ""), f"{verdict} with {detail}", output)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
