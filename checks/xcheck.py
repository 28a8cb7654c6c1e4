import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

MODELS = ["rtl/sim/fakeram_256x128.sv", "rtl/sim/fakeram_256x64.sv", "rtl/sim/ICGx1_ASAP7_75t_R.sv", "rtl/sim/DLLx1_ASAP7_75t_R.sv"]
BENCH = "checks/xcheck_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY")
    parser.add_argument("--scratch", default="build/checks/xcheck")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default=BENCH)
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATE")
    files = json.loads(Path(args.design).read_text())["files"]
    for pair in args.replace:
        original, copy = pair.split("=", 1)
        if original not in files:
            print(f"FAIL: {original} is not a source of the design")
            print("0 passed, 1 failed")
            return 1
        files[files.index(original)] = copy
    missing = [name for name in files + MODELS + [args.bench] if not Path(name).is_file()]
    if not simulator or missing:
        print(f"FAIL: {'SIMULATE is not set' if not simulator else 'missing ' + ' '.join(missing)}")
        print("0 passed, 1 failed")
        return 1

    scratch = Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    command = shlex.split(simulator) + files + MODELS + [args.bench]
    (scratch / "command.txt").write_text(shlex.join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    log = result.stdout + result.stderr
    (scratch / "sim.log").write_text(log)
    for line in log.splitlines():
        if line.startswith(("X ", "FAIL ", "X CHECK")):
            print(line)
    good = result.returncode == 0 and "X CHECK PASS" in result.stdout and "X CHECK FAIL" not in log
    if not good and "X CHECK" not in log:
        print(f"FAIL: the simulation ended with exit {result.returncode}, see {scratch / 'sim.log'}")
        print(log[-1500:])
    print("1 passed, 0 failed" if good else "0 passed, 1 failed")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
