"""check_sdc.tcl against bad constraints, made from the strip's written functional ones."""
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from tally import Tally, missing

HANDOFF = Path(os.environ.get("HANDOFF", "build/handoff"))
SCRATCH = Path(os.environ.get("SCRATCH", "build/checks/sdc_cases"))
TIMER = os.environ.get("TIMER", "sta")


def replace_once(text, old, new):
    assert old in text, f"'{old}' not found"
    return text.replace(old, new, 1)


def unmatched_port(text):
    return replace_once(text, "[get_ports {du_ready}]", "[get_ports {du_rdy}]")


def unmatched_pin(text):
    pin = re.search(r"-reference_pin \[get_pins \{([^}]+)/CLK\}\]", text)
    assert pin, "no reference pin"
    return text.replace(pin.group(1) + "/CLK", pin.group(1) + "_gone/CLK")


def unmatched_cell(text):
    return re.sub(r"-lib_cell (\w+)_ASAP7_75t_R", r"-lib_cell \1_ASAP7_75t_Q", text, count=1)


def helper_left(text):
    return ("source /opt/signoff/sdc.tcl\n" + text
            + "set_input_delay {*}[at_mean_arrival clk] -max 450 [get_ports {alloc_valid}]\n")


def one_bound(text):
    line = re.search(r"^set_input_delay \S+ .*-min .*\[get_ports \{strobe_slot\}\]\n", text, re.M)
    assert line, "no least delay of strobe_slot"
    return text[:line.start()] + text[line.end():]


def renamed_reference(text, netlist):
    """The written netlist with the instance of the first reference pin renamed, so that the
    constraints name a pin that this netlist lacks."""
    pin = re.search(r"-reference_pin \[get_pins \{([^}]+)/CLK\}\]", text)
    assert pin, "no reference pin"
    instance = pin.group(1)
    body = netlist.read_text()
    return replace_once(body, f"\\{instance} ", f"\\{instance}_renamed ")


def run_check(sdc, netlist=None):
    env = dict(os.environ, CHECK_SDC=str(sdc), STRIP_NETLIST=str(netlist or HANDOFF / "ulc.v"),
               LANE_LIB=str(HANDOFF / "ulc_lane_slow.lib"))
    result = subprocess.run(shlex.split(TIMER) + ["-no_splash", "-exit", "checks/check_sdc.tcl"], env=env,
                            capture_output=True, text=True, check=False)
    output = result.stdout + result.stderr
    verdict = re.search(r"(PASS|FAIL) sdc ", output)
    return result.returncode, verdict.group(1) if verdict else None, output


def main():
    func = HANDOFF / "ulc_func.sdc"
    for path in (func, HANDOFF / "ulc_shift.sdc", HANDOFF / "ulc.v"):
        if not path.is_file():
            return missing(path)
    SCRATCH.mkdir(parents=True, exist_ok=True)
    text = func.read_text()
    cases = [("func clean", func, "PASS", None), ("shift clean", HANDOFF / "ulc_shift.sdc", "PASS", None)]
    for name, mutate, detail in (("unmatched_port", unmatched_port, "du_rdy"),
                                 ("unmatched_pin", unmatched_pin, "_gone"),
                                 ("unmatched_cell", unmatched_cell, r"_ASAP7_75t_Q|read_sdc stopped"),
                                 ("helper_left", helper_left, "helper left in"),
                                 ("one_bound", one_bound, "the input delay of strobe_slot lacks a bound")):
        path = SCRATCH / f"{name}.sdc"
        path.write_text(mutate(text))
        cases.append((name, path, "FAIL", detail))
    cases.append(("missing", SCRATCH / "none.sdc", None, "is missing"))
    # the given netlist is the one read: with a named instance renamed in it, the same clean
    # constraints must fail
    renamed = SCRATCH / "ulc_renamed.v"
    renamed.write_text(renamed_reference(text, HANDOFF / "ulc.v"))
    cases.append(("netlist_given_is_read", func, "FAIL", "/CLK' not found", renamed))

    tally = Tally()
    for name, path, expected, detail, *netlist in cases:
        code, verdict, output = run_check(path, *netlist)
        good = verdict == expected and (code != 0) == (expected != "PASS") and (detail is None or re.search(detail, output))
        tally.case(name, good, f"exit {code}, verdict {verdict}", f"{expected} with {detail}", output)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
