"""check_liberty.py against bad timing models, made from the slow models of the strip and the lane.

usage: test_check_liberty.py [ulc] [ulc_lane]
"""
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from tally import Tally

HANDOFF = Path(os.environ.get("HANDOFF", "build/handoff"))
LANE_VIEWS = Path(os.environ.get("LANE_VIEWS", "build/ulc_lane/views"))
SCRATCH = Path(os.environ.get("SCRATCH", "build/checks/liberty_cases"))
SHIFT_PS = 20.0


def pin_group(text, name):
    start = text.find(f'    pin("{name}") {{\n')
    assert start >= 0, f"pin {name} not found"
    end = text.index("\n    }\n", start) + len("\n    }\n")
    return start, end


def later_output(text, pin):
    """Every clock-to-output delay of the pin grows by 20 ps."""
    start, end = pin_group(text, pin)

    def shifted(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + SHIFT_PS:g}",
                         match.group(2))
        return match.group(1) + numbers

    block, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", shifted, text[start:end])
    assert count, f"{pin} has no delay tables"
    return text[:start] + block + text[end:]


def no_arcs(text, pin):
    """The pin stays and loses its checks."""
    start, end = pin_group(text, pin)
    block = text[start:end]
    first = block.find("      timing() {")
    assert first >= 0, f"{pin} has no timing groups"
    return text[:start] + block[:first] + "    }\n" + text[end:]


def run_check(level, variable, folder, scratch, corners):
    env = dict(os.environ, SCRATCH=str(scratch), **{variable: str(folder)})
    result = subprocess.run([sys.executable, "checks/check_liberty.py", "--level", level, *corners], env=env,
                            capture_output=True, text=True, check=False)
    verdicts = re.findall(r"^(PASS|FAIL) liberty (?:ulc_lane )?(\w+): (.*)$", result.stdout, re.M)
    return result.returncode, verdicts, result.stdout + result.stderr


def level_cases(level, variable, source, name, mutations):
    """(case, level, variable, folder, corners, verdict, detail) for one level, or None without its model."""
    slow = source / f"{name}_slow.lib"
    if not slow.is_file():
        return None
    prefix = "" if level == "ulc" else "lane_"
    cases = [(f"{prefix}clean", level, variable, source, ["slow", "typical", "fast"], "PASS", None)]
    text = slow.read_text()
    for case, mutate, pin, expected in mutations:
        folder = SCRATCH / f"{prefix}{case}"
        folder.mkdir(exist_ok=True)
        (folder / slow.name).write_text(mutate(text, pin))
        cases.append((f"{prefix}{case}", level, variable, folder, ["slow"], "FAIL", expected))
    empty = SCRATCH / f"{prefix}missing"
    shutil.rmtree(empty, ignore_errors=True)
    empty.mkdir()
    cases.append((f"{prefix}missing", level, variable, empty, ["slow"], "FAIL", "is missing"))
    return cases


def main():
    tally = Tally()
    if not os.environ.get("ROUTER"):
        print("set ROUTER to the command that runs a timing script")
        print("0 passed, 1 failed")
        return 1
    SCRATCH.mkdir(parents=True, exist_ok=True)
    levels = [
        ("ulc", "HANDOFF", HANDOFF, "ulc",
         [("later_output", later_output, "du_valid", "du_valid setup"),
          ("no_arcs", no_arcs, "ru_valid[3]", "ru_valid[3] setup rise is timed in the layout only")]),
        ("ulc_lane", "LANE_VIEWS", LANE_VIEWS, "ulc_lane",
         [("later_output", later_output, "buf_landed", "buf_landed setup"),
          ("no_arcs", no_arcs, "alloc_valid", "alloc_valid setup rise is timed in the layout only")]),
    ]
    chosen = sys.argv[1:] or [level for level, *_ in levels]
    for level in sorted(set(chosen) - {level for level, *_ in levels}):
        tally.case(f"{level} inputs", False, f"no level {level}", "ulc or ulc_lane")
    cases = []
    for level, variable, source, name, mutations in levels:
        if level not in chosen:
            continue
        found = level_cases(level, variable, source, name, mutations)
        if found is None:
            tally.case(f"{level} inputs", False, f"{source / (name + '_slow.lib')} is missing", "a slow model")
        else:
            cases += found

    for case, level, variable, folder, corners, verdict, detail in cases:
        code, verdicts, output = run_check(level, variable, folder, SCRATCH / f"{case}_run", corners)
        seen = {corner: (result, note) for result, corner, note in verdicts}
        good = sorted(seen) == sorted(corners) and all(result == verdict for result, _ in seen.values())
        good = good and (code != 0) == (verdict == "FAIL") and (detail is None or detail in output)
        largest = re.findall(r"largest difference (\S+ ps)", output)
        tally.case(case, good, f"exit {code}, {', '.join(f'{c} {r}' for c, (r, _) in sorted(seen.items()))}"
                   + (f", largest {', '.join(largest)}" if largest else ""), f"{verdict} with {detail}", output)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
