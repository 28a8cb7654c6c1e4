import os
import re
import subprocess
import sys
from pathlib import Path

from tally import Tally, missing

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from flat_timing import CHECKS, FIGURES, LANE_CHECKS  # noqa: E402

SCRATCH = Path(os.environ.get("SCRATCH", "build/checks/flat_cases"))
INPUTS = {
    "CLOCKS": os.environ.get("CLOCKS", "ideal"),
    "TOP_NETLIST": os.environ.get("TOP_NETLIST", "build/checks/ulc_place.v"),
    "TOP_SPEF": os.environ.get("TOP_SPEF", "build/checks/flat/ulc_place.spef"),
    "LANE_NETLIST": os.environ.get("LANE_NETLIST", "build/ulc_lane/place.v"),
    "LANE_SPEF": os.environ.get("LANE_SPEF", "build/checks/flat/ulc_lane_place.spef"),
}


def run_check(name, **changes):
    env = {key: value for key, value in os.environ.items()
           if not key.startswith(("LANE_VIEW_", "LANE_SPEF_")) and key not in ("FUNC_SDC", "SHIFT_SDC")}
    env.update(INPUTS, SCRATCH=str(SCRATCH / name))
    env.update(changes)
    result = subprocess.run([sys.executable, "checks/flat_timing.py"], env=env,
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def main():
    for name in ("TOP_NETLIST", "TOP_SPEF", "LANE_NETLIST", "LANE_SPEF"):
        if not Path(INPUTS[name]).is_file():
            return missing(INPUTS[name])
    SCRATCH.mkdir(parents=True, exist_ok=True)

    # one copy's parasitics cut short after 100 nets, which the timer reads without a word
    cut = SCRATCH / "lane_cut.spef"
    with open(INPUTS["LANE_SPEF"]) as full, open(cut, "w") as out:
        ends = 0
        for line in full:
            out.write(line)
            ends += line.startswith("*END")
            if ends == 100:
                break

    # a load pin that the netlist lacks, as in parasitics written from another layout
    other = SCRATCH / "lane_other_layout.spef"
    text = Path(INPUTS["LANE_SPEF"]).read_text()
    match = re.search(r"^\*I (\S+):A I ", text, re.M)
    other.write_text(text[:match.start()] + f"*I {match.group(1)}:Z I " + text[match.end():])

    lanes = [INPUTS["LANE_SPEF"]] * 8
    one_cut = " ".join(lanes[:5] + [str(cut)] + lanes[6:])
    one_missing = " ".join(lanes[:5] + [str(SCRATCH / "u_lane5.spef")] + lanes[6:])

    # a cut to the lane pins as path ends, which the flat design cannot honour
    sdc = SCRATCH / "ulc_to_lane_pins.sdc"
    sdc.write_text(Path("constraints/ulc.sdc").read_text()
                   + "set_false_path -to [get_pins u_lane*/scan_in*]\n")

    # a session that gives a whole result while its top netlist is written anew
    netlist = SCRATCH / "top_rewritten.v"
    netlist.write_text(Path(INPUTS["TOP_NETLIST"]).read_text())
    rewriting = SCRATCH / "rewriting_router.sh"
    figures = " ".join(f"{name}=1.0" for name in FIGURES + LANE_CHECKS)
    worst = "".join(f"echo 'worst {check} slack=1.0 from=a to=b'\n" for check in CHECKS + LANE_CHECKS)
    rewriting.write_text(f"touch {netlist}\necho 'result lanes=flat mode=func corner=slow {figures}'\n{worst}"
                         "echo 'reference pin=a/CLK'\n")

    # a whole result without the budgets' reference pin
    unreferenced = SCRATCH / "unreferenced_router.sh"
    unreferenced.write_text(f"echo 'result lanes=flat mode=func corner=slow {figures}'\n{worst}")

    # budgets against the clock's edge while the clocks are propagated, so that no pin is named
    edge_sdc = SCRATCH / "ulc_budgets_on_edge.sdc"
    edge_sdc.write_text(Path("constraints/ulc.sdc").read_text()
                        .replace("set main [at_mean_arrival clk]", "set main [list -clock clk]"))

    cases = [("no_lane_spef", {"LANE_SPEF": str(SCRATCH / "none.spef")}, "LANE_SPEF"),
             ("lane_spef_missing_for_u_lane5", {"LANE_SPEF": one_missing}, "u_lane5"),
             ("lane_spef_cut_for_u_lane5", {"LANE_SPEF": one_cut}, "without parasitics in u_lane5"),
             ("lane_spef_of_another_layout", {"LANE_SPEF": str(other)}, "parasitics of another layout"),
             ("top_spef_as_lane", {"LANE_SPEF": INPUTS["TOP_SPEF"]}, "no result"),
             ("exception_to_lane_pins", {"FUNC_SDC": str(sdc)}, "STA-3440"),
             ("no_router", {"ROUTER": ""}, "ROUTER is not set"),
             ("router_crash", {"ROUTER": "sh -c 'kill -SEGV $$'"}, "exit -11, no result"),
             ("garbled_result", {"ROUTER": "printf 'result lanes=flat mode=func corner=slow setup_wns=%s\\n'"},
              "unparsed result"),
             ("input_rewritten", {"ROUTER": f"sh {rewriting}", "TOP_NETLIST": str(netlist)}, "changed during the run"),
             ("no_reference_pin_printed", {"ROUTER": f"sh {unreferenced}"}, "0 reference pins"),
             ("budgets_on_the_clock_edge", {"CLOCKS": "propagated", "FUNC_SDC": str(edge_sdc)},
              "no reference pin for the clk budgets")]
    tally = Tally()
    for name, changes, message in cases:
        code, output = run_check(name, **changes)
        first = output.splitlines()[0] if output else "no output"
        tally.case(name, code == 1 and message in output and "FAIL" in output, f"exit {code}: {first}",
                   f"a failure that names {message}", output)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
