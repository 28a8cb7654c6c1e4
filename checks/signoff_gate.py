#!/usr/bin/env python3
"""Verdict of make signoff from its gate file and the sign-off logs of both levels.

usage: signoff_gate.py GATE STEP[,STEP...] LOG...
"""
import sys
from pathlib import Path


def verdict(gate, steps, logs):
    faults = []
    seen = {}
    if not gate.is_file():
        return [f"no gate file {gate}"]
    for number, line in enumerate(gate.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or words[0] not in ("pass", "fail"):
            faults.append(f"{gate}:{number}: unparsed line '{line}'")
            continue
        status, name = words
        if name in seen:
            faults.append(f"step {name} is given twice")
        seen[name] = status
    for name in steps:
        if name not in seen:
            faults.append(f"step {name} did not run")
        elif seen[name] != "pass":
            faults.append(f"step {name} failed")
    for name in seen:
        if name not in steps:
            faults.append(f"step {name} is not a step of the run")
    for log in logs:
        level = log.stem
        lines = log.read_text().splitlines() if log.is_file() else []
        if not lines:
            faults.append(f"no sign-off log {log}")
            continue
        last = lines[-1].split()
        if last[:2] != ["SIGNOFF", "PASS"] or len(last) < 3 or last[2].rstrip(":") != level:
            faults.append(f"{level}: {lines[-1]}")
    return faults


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip())
        return 2
    gate = Path(argv[1])
    steps = [name for name in argv[2].split(",") if name]
    logs = [Path(name) for name in argv[3:]]
    faults = verdict(gate, steps, logs)
    for log in logs:
        lines = log.read_text().splitlines() if log.is_file() else []
        print(f"{log.stem}: {lines[-1] if lines else 'no sign-off log'}")
    for fault in faults:
        print(f"FAIL sign-off gate: {fault}")
    if faults:
        return 1
    print(f"sign-off gate: pass ({len(steps)} steps, {len(logs)} levels)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
