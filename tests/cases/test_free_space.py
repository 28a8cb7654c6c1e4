"""The free-space check on bad inputs: it must fail on each."""
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "checks" / "free_space.py"


def run(*args):
    result = subprocess.run([sys.executable, str(CHECK), *args], capture_output=True, text=True, check=False)
    return result.returncode, result.stdout.strip()


def main():
    failures = 0
    cases = [
        ("more space than any disk", ["/tmp", "1e9"], 1),
        ("not a number", ["/tmp", "lots"], 1),
        ("no folder given", [], 1),
        ("nothing needed", ["/tmp", "0"], 0),
        ("a folder not made yet", ["/tmp/no/such/build", "0"], 0),
    ]
    for name, args, expected in cases:
        code, output = run(*args)
        verdict = "ok" if code == expected else "MISS"
        if code != expected:
            failures += 1
        print(f"{verdict:4} {name}: exit {code}, {output}")
    print(f"{len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
