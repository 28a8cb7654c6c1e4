"""check_lef.py against bad abstracts, made from the strip's own."""
import os
import re
import subprocess
import sys
from pathlib import Path

from tally import Tally, missing

STRIP_LEF = Path(os.environ.get("STRIP_LEF", Path(os.environ.get("HANDOFF", "build/handoff")) / "ulc.lef"))
SCRATCH = Path(os.environ.get("SCRATCH", "build/checks/lef_cases"))


def pin_block(text, name):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    assert match, f"pin {name} not found"
    return match


def drop_pin(text):
    match = pin_block(text, "du_ready")
    return text[:match.start()] + text[match.end():]


def north_pin(text):
    """alloc_valid moves from the west edge to the north edge, on M5."""
    match = pin_block(text, "alloc_valid")
    block = re.sub(r"LAYER M4 ;\n(\s+)RECT .*? ;", r"LAYER M5 ;\n\1RECT  100.008 332.556 100.032 332.64 ;",
                   match.group(0))
    return text[:match.start()] + block + text[match.end():]


def layer_swap(text):
    """du_valid stays on the east edge, on M6."""
    match = pin_block(text, "du_valid")
    return text[:match.start()] + match.group(0).replace("LAYER M4 ;", "LAYER M6 ;") + text[match.end():]


def swap_ru(text):
    """The shapes of ru_valid[0] and ru_valid[1] trade places."""
    first, second = pin_block(text, "ru_valid[0]"), pin_block(text, "ru_valid[1]")
    shape = re.compile(r"RECT .*? ;")
    a, b = shape.search(first.group(0)).group(0), shape.search(second.group(0)).group(0)
    text = text.replace(first.group(0), first.group(0).replace(a, "@A@"))
    text = text.replace(second.group(0), second.group(0).replace(b, a))
    return text.replace("@A@", b)


def open_m7(text):
    """The M7 obstruction loses its middle third."""
    obs = text.index("  OBS\n")
    head, tail = text[:obs], text[obs:]
    tail, count = re.subn(r"(LAYER M7 ;\n)\s+RECT .*? ;\n", r"\1     RECT  0 0 554 332.64 ;\n     RECT  1108 0 1663.2 332.64 ;\n",
                          tail, count=1)
    assert count == 1, "M7 obstruction not found"
    return head + tail


def no_m8_pins(text):
    for net in ("VDD", "VSS"):
        match = pin_block(text, net)
        block = re.sub(r"    PORT\n      LAYER M8 ;\n.*?    END\n", "", match.group(0), flags=re.S)
        text = text[:match.start()] + block + text[match.end():]
    return text


def run_check(path):
    result = subprocess.run([sys.executable, "checks/check_lef.py", str(path)], capture_output=True, text=True,
                            check=False)
    return result.returncode, re.findall(r"^FAIL (\w+):", result.stdout, re.M), result.stdout + result.stderr


def main():
    if not STRIP_LEF.is_file():
        return missing(STRIP_LEF)
    SCRATCH.mkdir(parents=True, exist_ok=True)
    text = STRIP_LEF.read_text()
    cases = [("clean", STRIP_LEF, [])]
    for name, mutate, expected in (("pin_dropped", drop_pin, ["ports", "lef"]),
                                   ("pin_north", north_pin, ["sides", "spine_and_clock", "lef"]),
                                   ("layer_swapped", layer_swap, ["sides", "lef"]),
                                   ("ru_swapped", swap_ru, ["ru_order", "lef"]),
                                   ("m7_open", open_m7, ["obstructions", "lef"]),
                                   ("m8_pins_dropped", no_m8_pins, ["supplies", "lef"])):
        path = SCRATCH / f"{name}.lef"
        path.write_text(mutate(text))
        cases.append((name, path, expected))
    cases.append(("missing", SCRATCH / "none.lef", ["inputs"]))

    tally = Tally()
    for name, path, expected in cases:
        code, failed, output = run_check(path)
        good = failed == expected and (code != 0) == bool(expected)
        tally.case(name, good, f"exit {code}, failed {failed}", expected, output)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
