"""Compares a level's timing models with its routed layout, port by port, at each corner.

The level is the strip (ulc, the hand-off's models) or the lane (ulc_lane, its own views). Both
sides are timed with the constraints from which the models were written, less what no model can
hold, and every port delay counts from its clock port, since a model has no register for the
budgets to count from. The check fails where a port is timed on one side only, or where a slack
differs by more than the tolerance.

usage: check_liberty.py [--level ulc|ulc_lane] [CORNER ...]
"""
import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
LEVELS = ["ulc", "ulc_lane"]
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


def model_top(lib, cell, target):
    """A netlist of one instance of the model, its pins on ports of the same names."""
    text = Path(lib).read_text()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if cells != [cell]:
        raise RuntimeError(f"{lib}: cells {cells}, not one cell {cell}")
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
    Path(target).write_text(f"module {cell}_model ({', '.join(sorted(widths))});\n" + "\n".join(declarations)
                            + f"\n  {cell} u_model (\n{connections}\n  );\nendmodule\n")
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


def compare(routed, model):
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
    untimed = sum(all(value is None for value in values) for values in routed.values())
    return problems, worst, timed, untimed


class Strip:
    cell = "ulc"
    label = ""

    def __init__(self):
        self.handoff = Path(setting("HANDOFF", "build/handoff"))
        self.results = Path(setting("TOP_RESULTS", "build/ulc"))
        self.lanes = Path(setting("LANE_VIEWS", "build/ulc_lane/views"))
        self.sdc = setting("TOP_SDC", "constraints/ulc.sdc")
        self.settings = setting("TOP_SETTINGS", "flow/top/settings.tcl")

    def model(self, corner):
        return self.handoff / f"ulc_{corner}.lib"

    def inputs(self, corner):
        return [self.results / "final.odb", self.results / "final.spef", self.lanes / f"ulc_lane_{corner}.lib",
                Path(self.sdc)]

    # The strip is timed in the functional mode with no input drivers, scan enable free with its
    # own paths cut, and hold timed on the resets, as its models are written. Three things of its
    # constraints no model can hold, and both sides leave them out: the exception through the
    # lanes' scan inputs, the bounds on the resets that ignore the clock's latency, and the
    # register from which the port budgets count. The resets get a delay of 0 against their own
    # clock in place of their bounds.
    def port_sdc(self, target):
        dropped = [r"^set_driving_cell ", r"^set_case_analysis .*scan_en", r"get_pins",
                   r"^set_false_path -hold -from \[get_ports (rst_n|presetn)\]",
                   r"^set_max_delay -ignore_clock_latency .* -from \[get_ports"]
        delays = [f"set_input_delay 0 -clock [get_clocks {clock}] [get_ports {port}]"
                  for port, clock in reset_clocks(self.settings).items()]
        return filtered(self.sdc, target, dropped, ["set_false_path -from [get_ports scan_en]"] + delays)

    def routed(self, corner):
        return {"ROUTED_DB": str(self.results / "final.odb"), "ROUTED_SPEF": str(self.results / "final.spef"),
                "LANE_LIB": str(self.lanes / f"ulc_lane_{corner}.lib")}


class Lane:
    cell = "ulc_lane"
    label = "ulc_lane "

    def __init__(self):
        self.views = Path(setting("LANE_VIEWS", "build/ulc_lane/views"))
        self.results = Path(setting("LANE_RESULTS", "build/ulc_lane"))
        self.sdc = setting("LANE_SDC", "constraints/ulc_lane.sdc")

    def model(self, corner):
        return self.views / f"ulc_lane_{corner}.lib"

    def inputs(self, corner):
        return [self.results / "final.odb", self.results / "final.spef", Path(self.sdc)]

    # The lane's views are written without the input drivers, which the model would count into
    # every arc of the clock port, and with scan enable free, so that the scan ports keep their
    # arcs for the strip's shift mode. Both sides leave out these two lines alone, so the scan
    # ports are compared with the others. The lane's constraints hold no exception, and the
    # SRAMs' own derates match no cell of the model, which is right, since no port path of the
    # lane passes an SRAM.
    def port_sdc(self, target):
        return filtered(self.sdc, target, [r"^set_driving_cell ", r"^set_case_analysis .*scan_en"], [])

    def routed(self, corner):
        return {"ROUTED_DB": str(self.results / "final.odb"), "ROUTED_SPEF": str(self.results / "final.spef")}


def main():
    parser = argparse.ArgumentParser(description="timing models against the routed layout, port by port")
    parser.add_argument("--level", choices=LEVELS, default="ulc")
    parser.add_argument("corners", nargs="*", metavar="CORNER")
    arguments = parser.parse_args()
    level = Lane() if arguments.level == "ulc_lane" else Strip()
    name = f"liberty {level.label}"

    router = os.environ.get("ROUTER")
    if not router:
        print(f"FAIL {name.rstrip()}: set ROUTER to the command that runs a timing script")
        return 1
    scratch = Path(setting("SCRATCH", f"build/checks/liberty{'_lane' if level.label else ''}"))
    corners = arguments.corners or CORNERS
    scratch.mkdir(parents=True, exist_ok=True)

    failures = 0
    for corner in corners:
        try:
            if corner not in CORNERS:
                raise RuntimeError(f"no corner {corner}")
            lib = level.model(corner)
            for path in [lib] + level.inputs(corner):
                if not path.is_file() or path.stat().st_size == 0:
                    raise RuntimeError(f"{path} is missing or empty")
            port_sdc = level.port_sdc(scratch / f"ports_{corner}.sdc")
            common = {"LEVEL": level.cell, "PORT_SDC": str(port_sdc)}
            routed = session(router, "routed", dict(common, CORNER=corner, **level.routed(corner)),
                             scratch / f"routed_{corner}.log")
            netlist = model_top(lib, level.cell, scratch / f"{level.cell}_model.v")
            model = session(router, "model", dict(common, MODEL_LIB=str(lib), MODEL_TOP=str(netlist)),
                            scratch / f"model_{corner}.log")
            problems, worst, timed, untimed = compare(routed, model)
        except (RuntimeError, OSError) as error:
            print(f"FAIL {name}{corner}: {error}")
            failures += 1
            continue
        difference, port, check = worst
        where = f" ({port} {check})" if port else ""
        summary = (f"{timed} slacks of {len(routed)} ports ({untimed} untimed on both sides), "
                   f"largest difference {difference:+.2f} ps{where}")
        if timed == 0:
            problems.append("no port is timed")
        if problems:
            failures += 1
            print(f"FAIL {name}{corner}: {summary}, {len(problems)} mismatches")
            for problem in problems[:20]:
                print(f"  {problem}")
        else:
            print(f"PASS {name}{corner}: {summary}, within {TOLERANCE:.1f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
