import os
import re
import subprocess
import sys
from pathlib import Path

from tally import Tally, missing

LANE_NETLIST = Path(os.environ.get("LANE_NETLIST", "build/ulc_lane/place.v"))
LANE_CHAINS = Path(os.environ.get("LANE_CHAINS", "build/ulc_lane/scan_chains.txt"))
TOP_NETLIST = Path(os.environ.get("TOP_NETLIST", "build/checks/ulc_place.v"))
SCRATCH = Path("build/checks/scan_cases")


def instance(text, name):
    match = re.search(r"^\s+\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    assert match, f"{name} not found"
    return match


# the flop after the 100th of chain 3 is left out of the chain
def skip_flop(text):
    order = []
    chain = None
    for line in LANE_CHAINS.read_text().splitlines():
        header = re.fullmatch(r"chain (\d+) \d+", line)
        if header:
            chain = int(header.group(1))
        elif chain == 3:
            order.append(line.strip().replace("\\", ""))
    source = instance(text, order[100])
    output = re.search(r"\.QN\(([^()]*)\)", source.group(1)).group(1)
    target = instance(text, order[102])
    body, count = re.subn(r"\.SI\([^()]*\)", f".SI({output})", target.group(0))
    assert count == 1
    return text[:target.start()] + body + text[target.end():]


# chains 5 and 6 trade places at the input of lane 3
def cross_chains(text):
    lane = instance(text, "u_lane3")
    bus = re.search(r"\.scan_in\(\{([^}]*)\}\)", lane.group(0))
    bits = [bit.strip() for bit in bus.group(1).split(",")]
    assert len(bits) == 8
    bits[1], bits[2] = bits[2], bits[1]
    body = lane.group(0)[:bus.start(1)] + ",\n    ".join(bits) + lane.group(0)[bus.end(1):]
    return text[:lane.start()] + body + text[lane.end():]


def run_check(level, **paths):
    env = dict(os.environ, SCRATCH=str(SCRATCH / level / paths.pop("name")))
    env.update({key: str(value) for key, value in paths.items()})
    result = subprocess.run([sys.executable, "checks/scan_flush.py", level],
                            env=env, capture_output=True, text=True, check=False)
    failed = [int(chain) for chain in re.findall(r"^FAIL chain (\d+)", result.stdout, re.M)]
    return result.returncode, failed, result.stdout


def main():
    for path in (LANE_NETLIST, LANE_CHAINS, TOP_NETLIST):
        if not path.is_file():
            return missing(path)
    SCRATCH.mkdir(parents=True, exist_ok=True)
    skipped = SCRATCH / "lane_skip_flop.v"
    skipped.write_text(skip_flop(LANE_NETLIST.read_text()))
    crossed = SCRATCH / "strip_crossed.v"
    crossed.write_text(cross_chains(TOP_NETLIST.read_text()))
    unknown = SCRATCH / "added_unknown.txt"
    unknown.write_text("chain 2 u_apb.no_such_flop$_SDFF_PP0_\n")
    unparsed = SCRATCH / "added_unparsed.txt"
    unparsed.write_text("chain nine u_apb.reg_run$_SDFFE_PP0P_\n")

    cases = [
        ("lane clean", "lane", {}, 0, []),
        ("lane skip_flop", "lane", {"LANE_NETLIST": skipped}, 1, [3]),
        ("lane no_order_file", "lane", {"LANE_CHAINS": SCRATCH / "none.txt"}, 1, []),
        ("strip clean", "strip", {}, 0, []),
        ("strip crossed", "strip", {"TOP_NETLIST": crossed}, 1, [5, 6]),
        ("strip added_unknown", "strip", {"TOP_ADDED": unknown}, 1, []),
        ("strip added_unparsed", "strip", {"TOP_ADDED": unparsed}, 1, []),
    ]
    tally = Tally()
    for name, level, paths, code_expected, chains_expected in cases:
        code, chains, output = run_check(level, name=name.split()[1], **paths)
        tally.case(name, code == code_expected and chains == chains_expected and (code or "8 passed" in output),
                   f"exit {code}, failed chains {chains}", f"exit {code_expected} and {chains_expected}", output)
    return tally.result()


if __name__ == "__main__":
    sys.exit(main())
