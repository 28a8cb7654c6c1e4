import os
import re
import subprocess
import sys
from pathlib import Path

from tally import Tally, missing

DEF = Path(os.environ.get("LANE_DEF", "build/ulc_lane/place.def"))
SCRATCH = Path("build/ulc_lane/check_cases")


def move_pin_south(text):
    pattern = r"(- alloc_valid \+ NET alloc_valid .*?\+ FIXED \( \d+ )(\d+)( \) \w+ ;)"
    text, count = re.subn(pattern, r"\g<1>96\g<3>", text, count=1, flags=re.S)
    assert count == 1, "alloc_valid not found"
    return text


def flip_macro(text):
    pattern = r"(- \S+ fakeram_256x128 \+ FIXED \( \d+ \d+ \) )N( ;)"
    text, count = re.subn(pattern, r"\g<1>FN\g<2>", text, count=1)
    assert count == 1, "no unmirrored SRAM found"
    return text


def cut_chain(text):
    pattern = r"(- scan_in\[3\] \( PIN scan_in\[3\] \))[^;]*?(\+ USE SIGNAL ;)"
    text, count = re.subn(pattern, r"\g<1> \g<2>", text, count=1, flags=re.S)
    assert count == 1, "net scan_in[3] not found"
    return text


def run_check(path):
    env = dict(os.environ, LANE_DEF=str(path))
    result = subprocess.run(
        ["openroad", "-no_splash", "-exit", "checks/check_floorplan.tcl"],
        env=env, capture_output=True, text=True, check=False)
    failed = re.findall(r"^FAIL (\w+)", result.stdout, re.M)
    return result.returncode, failed, result.stdout


def main():
    if not DEF.is_file():
        return missing(DEF)
    SCRATCH.mkdir(parents=True, exist_ok=True)
    original = DEF.read_text()
    cases = [("clean", None, []),
             ("pin_moved", move_pin_south, ["pin_sides"]),
             ("macro_flipped", flip_macro, ["macro_orientation"]),
             ("chain_cut", cut_chain, ["scan_chains"])]
    tally = Tally()
    for name, mutate, expected in cases:
        path = DEF
        if mutate:
            path = SCRATCH / f"{name}.def"
            path.write_text(mutate(original))
        code, failures, output = run_check(path)
        tally.case(name, failures == expected and (code != 0) == bool(expected),
                   f"exit {code}, {', '.join(failures) or 'all checks pass'}", expected, output)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
