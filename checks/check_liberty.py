"""Compares the strip's timing models with the routed strip, port by port, at each corner.

Both sides are timed in the functional mode with the constraints from which the models were
written: no input drivers, scan enable free with its own paths cut, and hold timed on the resets.
Three things of the constraints no model can hold, and both sides leave them out: the exception
through the lanes' scan inputs, the bounds on the resets that ignore the clock's latency, and the
register from which the port budgets count. The resets get a delay of 0 against their own clock
in place of their bounds, and every port delay counts from its clock port. The check fails where
a port is timed on one side only, or where a slack differs by more than the tolerance.

usage: check_liberty.py [CORNER ...]
"""
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
TOLERANCE = float(os.environ.get("TOLERANCE_PS", "3.0"))
CHECKS = ["setup rise", "setup fall", "hold rise", "hold fall"]
UNTIMED = 1e20


def setting(name, default):
    return os.environ.get(name) or default


def filtered(source, target, patterns, extra):
    lines = Path(source).read_text().splitlines()
    for pattern in patterns:
        kept = [line for line in lines if not re.search(pattern, line)]
        if len(kept) == len(lines):
            raise RuntimeError(f"{source} has no line that matches {pattern}")
        lines = kept
    Path(target).write_text("\n".join(lines + extra) + "\n")
    return target


def reset_clocks(settings):
    """{reset port: its clock} from the floorplan's settings."""
    result = subprocess.run(["tclsh"], input=f"source {settings}\nputs $reset_ports\n", capture_output=True, text=True,
                            check=False)
    words = result.stdout.split()
    if result.returncode or not words or len(words) % 2:
        raise RuntimeError(f"{settings}: no reset ports; {result.stderr.strip()}")
    return dict(zip(words[::2], words[1::2]))


def model_top(lib, target):
    """A netlist of one instance of the model, its pins on ports of the same names."""
    text = Path(lib).read_text()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if cells != ["ulc"]:
        raise RuntimeError(f"{lib}: cells {cells}, not one cell ulc")
    pins = re.findall(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text, re.M)
    if not pins:
        raise RuntimeError(f"{lib}: no pins")
    widths = {}
    directions = {}
    for name, direction in pins:
        base, _, bit = name.partition("[")
        widths[base] = max(widths.get(base, 0), int(bit.rstrip("]")) + 1 if bit else 0)
        directions[base] = direction
    declarations = []
    for base, width in sorted(widths.items()):
        size = f" [{width - 1}:0]" if width else ""
        declarations.append(f"  {directions[base]}{size} {base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(widths))
    Path(target).write_text(f"module ulc_model ({', '.join(sorted(widths))});\n" + "\n".join(declarations)
                            + f"\n  ulc u_strip (\n{connections}\n  );\nendmodule\n")
    return target


def session(router, side, env, log):
    command = shlex.split(router) + ["checks/port_slacks.tcl"]
    result = subprocess.run(command, env=dict(os.environ, SIDE=side, **env), capture_output=True, text=True,
                            check=False)
    text = result.stdout + result.stderr
    Path(log).write_text(text)
    count = re.search(r"^ports (\d+)$", result.stdout, re.M)
    if result.returncode or not count:
        errors = re.findall(r"^.*(?:\[ERROR|Error|port slacks:).*$", text, re.M)
        raise RuntimeError(f"{side}: exit {result.returncode}, no result; "
                           f"{errors[-1].strip() if errors else 'see ' + str(log)}")
    slacks = {}
    for line in re.findall(r"^port .*$", result.stdout, re.M):
        fields = line.split()
        if len(fields) != 7:
            raise RuntimeError(f"{side}: unparsed line '{line}'; see {log}")
        try:
            values = [float(value) for value in fields[3:]]
        except ValueError:
            raise RuntimeError(f"{side}: unparsed line '{line}'; see {log}") from None
        slacks[fields[1]] = [value if math.isfinite(value) and abs(value) < UNTIMED else None for value in values]
    if len(slacks) != int(count.group(1)) or not slacks:
        raise RuntimeError(f"{side}: {len(slacks)} port lines for {count.group(1)} ports; see {log}")
    return slacks


def compare(corner, routed, model):
    problems = []
    worst = (0.0, None, None)
    for port in sorted(set(routed) | set(model)):
        if port not in routed or port not in model:
            problems.append(f"{port} is a port of the {'model' if port in model else 'layout'} only")
            continue
        for check, mine, theirs in zip(CHECKS, routed[port], model[port]):
            if (mine is None) != (theirs is None):
                side = "the layout" if theirs is None else "the model"
                problems.append(f"{port} {check} is timed in {side} only")
                continue
            if mine is None:
                continue
            difference = theirs - mine
            if abs(difference) > abs(worst[0]):
                worst = (difference, port, check)
            if abs(difference) > TOLERANCE:
                problems.append(f"{port} {check}: model {theirs:.2f} ps, layout {mine:.2f} ps")
    timed = sum(value is not None for values in routed.values() for value in values)
    return problems, worst, timed


def main():
    router = os.environ.get("ROUTER")
    if not router:
        print("FAIL liberty: set ROUTER to the command that runs a timing script")
        return 1
    handoff = Path(setting("HANDOFF", "build/handoff"))
    top = Path(setting("TOP_RESULTS", "build/ulc"))
    lanes = Path(setting("LANE_VIEWS", "build/ulc_lane/views"))
    sdc = setting("TOP_SDC", "constraints/ulc.sdc")
    settings = setting("TOP_SETTINGS", "flow/top/settings.tcl")
    scratch = Path(setting("SCRATCH", "build/checks/liberty"))
    corners = sys.argv[1:] or CORNERS
    scratch.mkdir(parents=True, exist_ok=True)

    failures = 0
    for corner in corners:
        try:
            if corner not in CORNERS:
                raise RuntimeError(f"no corner {corner}")
            lib = handoff / f"ulc_{corner}.lib"
            for path in (lib, top / "final.odb", top / "final.spef", lanes / f"ulc_lane_{corner}.lib", Path(sdc)):
                if not path.is_file() or path.stat().st_size == 0:
                    raise RuntimeError(f"{path} is missing or empty")
            dropped = [r"^set_driving_cell ", r"^set_case_analysis .*scan_en", r"get_pins",
                       r"^set_false_path -hold -from \[get_ports (rst_n|presetn)\]",
                       r"^set_max_delay -ignore_clock_latency .* -from \[get_ports"]
            delays = [f"set_input_delay 0 -clock [get_clocks {clock}] [get_ports {port}]"
                      for port, clock in reset_clocks(settings).items()]
            port_sdc = filtered(sdc, scratch / f"ports_{corner}.sdc", dropped,
                                ["set_false_path -from [get_ports scan_en]"] + delays)
            routed = session(router, "routed", {"CORNER": corner, "PORT_SDC": str(port_sdc),
                                                "TOP_DB": str(top / "final.odb"), "TOP_SPEF": str(top / "final.spef"),
                                                "LANE_LIB": str(lanes / f"ulc_lane_{corner}.lib")},
                             scratch / f"routed_{corner}.log")
            model = session(router, "model", {"PORT_SDC": str(port_sdc), "MODEL_LIB": str(lib),
                                              "MODEL_TOP": str(model_top(lib, scratch / "ulc_model.v"))},
                            scratch / f"model_{corner}.log")
            problems, worst, timed = compare(corner, routed, model)
        except (RuntimeError, OSError) as error:
            print(f"FAIL liberty {corner}: {error}")
            failures += 1
            continue
        difference, port, check = worst
        where = f" ({port} {check})" if port else ""
        summary = f"{timed} slacks of {len(routed)} ports, largest difference {difference:+.2f} ps{where}"
        if timed == 0:
            problems.append("no port is timed")
        if problems:
            failures += 1
            print(f"FAIL liberty {corner}: {summary}, {len(problems)} mismatches")
            for problem in problems[:20]:
                print(f"  {problem}")
        else:
            print(f"PASS liberty {corner}: {summary}, within {TOLERANCE:.1f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
