import os
import re
import subprocess
import sys
from pathlib import Path

from tally import Tally, missing

LANE_DEF = Path(os.environ.get("LANE_DEF", "build/ulc_lane/place.def"))
TOP_DEF = Path(os.environ.get("TOP_DEF", "build/ulc/place.def"))
SCRATCH = Path("build/checks/outline_cases")
TOLERANCE = 0.5
TARGET = 54.0


# both statistics SRAMs are read as the larger buffer SRAM
def grow_macros(text):
    text, count = re.subn(r"(- \S+ )fakeram_256x64( \+ FIXED)", r"\g<1>fakeram_256x128\g<2>", text)
    assert count == 2, "statistics SRAMs not found"
    return text


# lane 7 stands 2 um further east
def widen_channel(text):
    pattern = r"(- u_lane7 ulc_lane \+ FIXED \( )(\d+)( \d+ \) \w+ ;)"
    text, count = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + 2000}{match.group(3)}", text)
    assert count == 1, "u_lane7 not found"
    return text


# the valid pins of lanes 0 and 1 trade places
def swap_ru_pins(text):
    places = {}
    for bit in (0, 1):
        match = re.search(r"- ru_valid\[%d\] \+ NET .*?\+ FIXED \( (\d+ \d+) \)" % bit, text, re.S)
        assert match, f"pin ru_valid[{bit}] not found"
        places[bit] = match
    first, second = places[0], places[1]
    return (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])


def run_check(level, def_file):
    env = dict(os.environ, CHECK_LEVEL=level, **{f"{level.upper()}_DEF": str(def_file)})
    result = subprocess.run(["openroad", "-no_splash", "-exit", "checks/check_outline.tcl"],
                            env=env, capture_output=True, text=True, check=False)
    failed = re.findall(r"^FAIL (\w+)", result.stdout, re.M)
    utilization = re.search(r"^lane utilization ([\d.]+)%", result.stdout, re.M)
    return result.returncode, failed, float(utilization.group(1)) if utilization else None, result.stdout


def main():
    for path in (LANE_DEF, TOP_DEF):
        if not path.is_file():
            return missing(path)
    SCRATCH.mkdir(parents=True, exist_ok=True)
    lane_text = LANE_DEF.read_text()
    top_text = TOP_DEF.read_text()
    mutated = {}
    for name, mutate, text in (("macros_grown", grow_macros, lane_text), ("channel_wide", widen_channel, top_text),
                               ("ru_pins_swapped", swap_ru_pins, top_text)):
        mutated[name] = SCRATCH / f"{name}.def"
        mutated[name].write_text(mutate(text))

    # The lane's own verdict follows its utilization, which moves with the RTL.
    code, failed, utilization, output = run_check("lane", LANE_DEF)
    lane_clean = ["utilization"] if utilization is not None and abs(utilization - TARGET) > TOLERANCE else []

    cases = [("lane clean", "lane", LANE_DEF, lane_clean),
             ("lane macros_grown", "lane", mutated["macros_grown"], ["utilization"]),
             ("lane no_def", "lane", SCRATCH / "none.def", None),
             ("top clean", "top", TOP_DEF, []),
             ("top channel_wide", "top", mutated["channel_wide"], ["channels"]),
             ("top ru_pins_swapped", "top", mutated["ru_pins_swapped"], ["ru_order"])]
    tally = Tally()
    for name, level, def_file, expected in cases:
        code, failed, figure, output = run_check(level, def_file)
        good = code != 0 and "is missing" in output if expected is None else (
            failed == expected and (code != 0) == bool(expected))
        if name == "lane macros_grown":
            good = good and figure is not None and utilization is not None and figure > utilization
        tally.case(name, good, f"exit {code}, failed {failed}" + (f", utilization {figure:.2f}%" if figure else ""),
                   expected, output)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
