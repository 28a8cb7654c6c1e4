import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import make_vectors  # noqa: E402

SCRATCH = Path("build/probes")
VECTORS = Path("build/vectors")
MONITOR = "tests/cases/probes/ring_gap_monitor.sv"
LANE_RE = re.compile(r"u_lane(\d)\b")


def design_files():
    design = json.loads(Path("design.json").read_text())
    models = sorted(str(path) for path in Path("rtl/sim").glob("*.sv"))
    runs = [arg.split()[0].split("=")[1] for arg in design["bench"]["plusargs"]]
    return models + design["files"] + design["bench"]["files"], runs


def simulate(files, run, vectors, log):
    command = shlex.split(os.environ["SIMULATE"]) + files + [f"+test={run}", f"+vectors={vectors}", "+period_ns=1"]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    log.write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
    verdict = verdicts[-1] if verdicts else "no verdict"
    if verdict == "BENCH PASS" and result.returncode != 0:
        verdict = f"exit code {result.returncode}"
    return verdict


def field(words, name):
    return int(words[words.index(name) + 1])


# largest lag of lane 5 in the skew run's first segment that still passes
def skew_margin(files):
    cache = {}

    def passes(lag):
        if lag not in cache:
            folder = SCRATCH / "skew" / str(lag)
            make_vectors.OUT = folder
            run = make_vectors.skew(first_lag=lag, first_only=True)
            run.write_files()
            verdict = simulate(files, "skew", folder, folder / "sim.log")
            if verdict != "BENCH PASS" and not verdict.startswith("BENCH FAIL"):
                raise RuntimeError(f"skew at lag {lag}: {verdict}")
            cache[lag] = verdict == "BENCH PASS"
            print(f"skew lag {lag:6d}: {verdict}")
        return cache[lag]

    notes = make_vectors.skew(first_only=True).notes
    stated = int(re.search(r"lags by (\d+) cycles", notes[0]).group(1))
    if not passes(stated):
        print(f"skew: the stated lag of {stated} cycles fails")
        return False
    low = stated
    high = stated + 1024
    while passes(high):
        low = high
        high += 1024
        if high > stated + 16384:
            print("skew: no failing lag found")
            return False
    while high - low > 1:
        middle = (low + high) // 2
        if passes(middle):
            low = middle
        else:
            high = middle
    print(f"skew: largest passing lag {low} cycles, smallest failing {high}, stated {stated}, margin {low - stated}")
    return True


# gap from the top's last ring read to the first estimator read of an estimation launched by a release
def ring_gaps(files, runs):
    complete = True
    overall = None
    print(f"{'run':14s} {'verdict':12s} {'gaps':>5s} {'min gap':>8s} {'lane':>4s} {'at cycle':>9s} "
          f"{'holds':>6s} {'longest':>7s} {'by top':>6s} {'by write':>8s} {'moved':>6s} {'top between':>11s}")
    for run in runs:
        folder = SCRATCH / "gaps"
        folder.mkdir(parents=True, exist_ok=True)
        log = folder / f"{run}.log"
        verdict = simulate(files + [MONITOR], run, VECTORS, log)
        complete &= verdict == "BENCH PASS"
        gaps = []
        holds = longest = by_top = by_write = moved = between = 0
        for line in log.read_text().splitlines():
            words = line.split()
            if len(words) < 3 or words[0] != "GAP":
                continue
            if words[1] == "first":
                gaps.append((field(words, "gap"), int(LANE_RE.search(words[2]).group(1)), field(words, "cycle")))
            elif words[1] == "hold":
                holds += field(words, "length")
                longest = max(longest, field(words, "length"))
                by_top += field(words, "by_top")
                by_write += field(words, "by_stage")
                moved += field(words, "moved")
            elif words[1] == "end":
                between += field(words, "top_reads_between")
        low = min(gaps) if gaps else None
        if low and (overall is None or low[0] < overall[0]):
            overall = (*low, run)
        shown = f"{low[0]:8d} {low[1]:4d} {low[2]:9d}" if low else f"{'-':>8s} {'-':>4s} {'-':>9s}"
        print(f"{run:14s} {verdict:12s} {len(gaps):5d} {shown} {holds:6d} {longest:7d} {by_top:6d} {by_write:8d} "
              f"{moved:6d} {between:11d}")
    if overall:
        print(f"gaps: smallest {overall[0]} cycles, lane {overall[1]} at cycle {overall[2]} of run {overall[3]}")
    else:
        print("gaps: no estimation launched by a release after a read of the top")
        complete = False
    return complete


def main():
    if not os.environ.get("SIMULATE"):
        print("SIMULATE is not set")
        return 1
    files, runs = design_files()
    complete = skew_margin(files)
    complete &= ring_gaps(files, runs)
    print("probe complete" if complete else "probe incomplete")
    return 0 if complete else 1


if __name__ == "__main__":
    sys.exit(main())
