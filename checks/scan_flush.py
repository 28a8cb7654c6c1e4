import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 8
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SRAM_MODELS = ["rtl/sim/fakeram_256x128.sv", "rtl/sim/fakeram_256x64.sv"]
BENCH = "checks/scan_flush_tb.sv"


class CheckError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path


def scan_flops(netlist):
    text = need(netlist).read_text()
    return [name.lstrip("\\") for name in re.findall(r"^\s+SDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)", text, re.M)]


def lane_chain_lengths(path, netlist):
    lengths = {}
    flops = set()
    chain = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) (\d+)", line)
        if header:
            chain = int(header.group(1))
            lengths[chain] = [int(header.group(2)), 0]
        elif line.startswith("  ") and line.strip() and chain is not None:
            lengths[chain][1] += 1
            flops.add(line.strip().replace("\\", ""))
        elif line.strip():
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckError(f"{path} gives chains {sorted(lengths)}")
    for chain, (stated, listed) in lengths.items():
        if stated != listed:
            raise CheckError(f"{path}: chain {chain} states {stated} flops and lists {listed}")

    # The order file is written at placement, and a later netlist must hold the same flops.
    present = set(scan_flops(netlist))
    if present != flops:
        raise CheckError(f"{path} does not belong to {netlist}: {len(flops - present)} of its flops are missing "
                         f"there and {len(present - flops)} scan flops are not in it")
    return [lengths[k][0] for k in range(CHAINS)]


def top_chain_lengths(netlist, added_path=None):
    # The top's own flops are dealt to the chains in turn, every eighth to one chain. An ECO's
    # flops join the chains that its stage names.
    flops = {name.replace("\\", "") for name in scan_flops(netlist)}
    if not flops:
        raise CheckError(f"{netlist} has no scan flop")
    added = [0] * CHAINS
    if added_path:
        names = set()
        for number, line in enumerate(need(added_path).read_text().splitlines(), 1):
            match = re.fullmatch(r"chain (\d+) (\S+)", line)
            if not match or int(match.group(1)) >= CHAINS:
                raise CheckError(f"{added_path}:{number}: unparsed line {line!r}")
            name = match.group(2).replace("\\", "")
            if name not in flops:
                raise CheckError(f"{added_path}: {name} is no scan flop of {netlist}")
            names.add(name)
            added[int(match.group(1))] += 1
        if not names:
            raise CheckError(f"{added_path} names no flop")
        flops -= names
    return [len(range(k, len(flops), CHAINS)) + added[k] for k in range(CHAINS)]


# The kit's models come in one flavour only, so the copies name every cell by its RVT twin.
def flavour_free_copy(source, target):
    text = need(source).read_text()
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    target.write_text(text)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "strip"])
    parser.add_argument("--lane-netlist", default=os.environ.get("LANE_NETLIST", "build/ulc_lane/place.v"))
    parser.add_argument("--lane-chains", default=os.environ.get("LANE_CHAINS", "build/ulc_lane/scan_chains.txt"))
    parser.add_argument("--top-added", default=os.environ.get("TOP_ADDED") or None)
    parser.add_argument("--top-netlist", default=os.environ.get("TOP_NETLIST", "build/checks/ulc_place.v"))
    parser.add_argument("--scratch", default=os.environ.get("SCRATCH", "build/checks"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        simulator = os.environ.get("SIMULATE")
        if not simulator:
            raise CheckError("SIMULATE is not set")
        kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
        models = [str(need(kit / name)) for name in KIT_MODELS] + [str(need(name)) for name in SRAM_MODELS]

        scratch = Path(args.scratch) / f"scan_{args.level}"
        scratch.mkdir(parents=True, exist_ok=True)
        lane_lengths = lane_chain_lengths(args.lane_chains, args.lane_netlist)
        netlists = [flavour_free_copy(args.lane_netlist, scratch / "ulc_lane.v")]
        defines = []
        lengths = lane_lengths
        if args.level == "strip":
            top_lengths = top_chain_lengths(args.top_netlist, args.top_added)
            netlists.append(flavour_free_copy(args.top_netlist, scratch / "ulc.v"))
            lengths = [8 * lane + top for lane, top in zip(lane_lengths, top_lengths)]
            defines = ["+define+STRIP"]
        print(f"{args.level}: {args.lane_netlist}" + (f", {args.top_netlist}" if args.level == "strip" else ""))
        print("chain lengths: " + " ".join(map(str, lengths)))

        command = (shlex.split(simulator) + defines + models + [str(path) for path in netlists] + [BENCH]
                   + [f"+length{k}={length}" for k, length in enumerate(lengths)] + [f"+seed={args.seed}"])
        (scratch / "command.txt").write_text(shlex.join(command) + "\n")
        result = subprocess.run(command, capture_output=True, text=True, check=False)
        (scratch / "sim.log").write_text(result.stdout + result.stderr)
    except CheckError as error:
        print(f"FAIL: {error}")
        print(f"0 passed, {CHAINS} failed")
        return 1

    passed = re.findall(r"^PASS chain (\d+)", result.stdout, re.M)
    failed = re.findall(r"^FAIL chain (\d+).*$", result.stdout, re.M)
    for line in re.findall(r"^(?:PASS|FAIL) chain .*$", result.stdout, re.M):
        print(line)
    good = (result.returncode == 0 and len(passed) == CHAINS and not failed
            and "SCAN FLUSH PASS" in result.stdout)
    run_failed = not good and not failed
    if run_failed:
        print(f"FAIL: the simulation ended with exit {result.returncode} and {len(passed)} chains judged, "
              f"see {scratch / 'sim.log'}")
        print((result.stdout + result.stderr)[-1500:])
    print(f"{len(passed)} passed, {CHAINS - len(passed) + run_failed} failed")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
