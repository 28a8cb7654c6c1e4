import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

from tally import Tally, missing

VECTORS = Path("build/vectors")
SCRATCH = Path("build/checks/bench_cases")
MODELS = ["rtl/sim/fakeram_256x128.sv", "rtl/sim/fakeram_256x64.sv", "rtl/sim/ICGx1_ASAP7_75t_R.sv",
          "rtl/sim/DLLx1_ASAP7_75t_R.sv"]

# script commands and the words that follow them
C_READ = 0x03
C_POLL = 0x05
C_WAIT_EXPECT = 0x0A
C_READ_NZ = 0x12
C_SAY = 0x13
C_CUT = 0x16
C_INTERRUPT = 0x17
C_HOLD = 0x18
EXTRA = {C_READ: 1, C_POLL: 1, C_READ_NZ: 1}


def read_hex(path):
    lines = path.read_text().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


def write_hex(path, header, words):
    path.write_text(header + "\n" + "".join(f"{w:016x}\n" for w in words))


def commands(script):
    index = 0
    while index < len(script):
        op = script[index] >> 56
        yield index, op
        index += 1 + (script[index] & 0xFF if op == C_SAY else EXTRA.get(op, 0))


def find(script, op):
    return [index for index, seen in commands(script) if seen == op]


def corrupt(words, first, last):
    # flips the lowest I bit of every expected RE in first .. last
    for index in range(first, last):
        if not words[index] >> 63:
            words[index] ^= 1


# the hold names the slot after the interrupted one, so the ports open while it is armed
def hold_on_next_slot(folder):
    header, script = read_hex(folder / "script.hex")
    index = find(script, C_HOLD)[0]
    tag = script[index] & 0xFF
    script[index] = (script[index] & ~0xFF) | ((((tag >> 4) + 1) & 15) << 4) | (tag & 15)
    write_hex(folder / "script.hex", header, script)


# the hold expects the old lane mask to be ready by the slot's last word
def hold_old_mask(folder):
    header, script = read_hex(folder / "script.hex")
    index = find(script, C_HOLD)[0]
    script[index] = (script[index] & ~0xFF00) | (0x2F << 8)
    write_hex(folder / "script.hex", header, script)


# every RE expected from the last wait before the cut to the end of its segment
def words_before_reset(folder):
    _, script = read_hex(folder / "script.hex")
    header, expect = read_hex(folder / "expect.hex")
    cut = find(script, C_CUT)[0]
    wait = max(index for index in find(script, C_WAIT_EXPECT) if index < cut)
    marker = (script[cut] & 0xFFFFFFFF) - 1
    corrupt(expect, script[wait] & 0xFFFFFFFF, marker)
    write_hex(folder / "expect.hex", header, expect)


# the first RE of the segment after the cut's reset
def first_after_reset(folder):
    _, script = read_hex(folder / "script.hex")
    header, expect = read_hex(folder / "expect.hex")
    first = script[find(script, C_CUT)[0]] & 0xFFFFFFFF
    corrupt(expect, first, first + 1)
    write_hex(folder / "expect.hex", header, expect)


# the last zero RE of the slot that presetn interrupted
def zeros_after_presetn(folder):
    _, script = read_hex(folder / "script.hex")
    header, expect = read_hex(folder / "expect.hex")
    end = script[find(script, C_INTERRUPT)[0]] & 0xFFFFFFFF
    corrupt(expect, end - 1, end)
    write_hex(folder / "expect.hex", header, expect)


# lane 1's overwrite count under single, which is 0 because only the kept lane is read
def lane_read_under_single(folder):
    header, script = read_hex(folder / "script.hex")
    index = [i for i in find(script, C_READ) if (script[i] >> 32) & 0xFFF == 0x044][-1]
    script[index] |= 1
    write_hex(folder / "script.hex", header, script)


CASES = [
    ("late_lane_clean", "late_lane", None, True, None),
    ("hold_on_next_slot", "late_lane", hold_on_next_slot, False, r"BENCH FAIL ru_ready \w+ alloc_ready 1 before"),
    ("hold_old_mask", "late_lane", hold_old_mask, False, r"BENCH FAIL .* at the last word of slot 4, expected 2f"),
    ("reset_each_clean", "reset_each", None, True, None),
    ("words_before_reset", "reset_each", words_before_reset, False, r"mismatch at output"),
    ("first_after_reset", "reset_each", first_after_reset, False, r"mismatch at output"),
    ("zeros_after_presetn", "reset_each", zeros_after_presetn, False, r"mismatch at output"),
    ("single_clean", "single", None, True, None),
    ("lane_read_under_single", "single", lane_read_under_single, False, r"BENCH FAIL read of 044 gave 0000"),
]


def main():
    simulator = os.environ.get("SIMULATE")
    design = json.loads(Path("design.json").read_text())
    files = MODELS + design["files"] + design["bench"]["files"]
    if not simulator:
        print("SIMULATE is not set")
        print("0 passed, 1 failed")
        return 1
    for path in [Path(name) for name in files] + [VECTORS / run for run in ("late_lane", "reset_each", "single")]:
        if not path.exists():
            return missing(path)

    tally = Tally()
    for name, run, spoil, passes, expected in CASES:
        folder = SCRATCH / name
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(VECTORS / run, folder / run)
        if spoil:
            spoil(folder / run)
        command = shlex.split(simulator) + files + [f"+test={run}", f"+vectors={folder}", "+period_ns=1"]
        result = subprocess.run(command, capture_output=True, text=True, check=False)
        log = result.stdout + result.stderr
        (folder / "sim.log").write_text(log)
        lines = result.stdout.strip().splitlines()
        passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in log
        if passes:
            tally.case(name, passed, "passes" if passed else f"fails (exit {result.returncode})", "a pass", log)
        else:
            caught = not passed and re.search(expected, log) is not None
            seen = "passes" if passed else f"fails (exit {result.returncode})"
            tally.case(name, caught, seen + (", as expected" if caught else ""), f"a failure matching {expected!r}", log)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
