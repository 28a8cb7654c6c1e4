"""Checks the strip's abstract against the RTL's ports and the pin plan of the floorplan.

usage: check_lef.py [STRIP.lef]
"""
import os
import re
import subprocess
import sys
from pathlib import Path

EDGE = 0.0005
PLAN = ["south_port_pattern", "west_port_patterns", "east_port_patterns", "clock_port", "pin_layer_horizontal",
        "pin_layer_vertical", "lane_halo", "pin_corner_keepout", "lane_count", "lane_cell",
        "design_top", "power_net", "ground_net", "tech_lef"]
# pins may stand this far into the die, and their channels as far again
INNER_MARGIN = 1.0


def setting(name, default):
    return os.environ.get(name) or default


def plan(settings):
    """The floorplan's settings, read by sourcing them in Tcl."""
    script = f"source {settings}\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in PLAN)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        raise RuntimeError(f"{settings}: {result.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in PLAN if name not in values]
    if missing:
        raise RuntimeError(f"{settings}: no {', '.join(missing)}")
    return values


def rtl_ports(source, top):
    """{bit name: direction} of the top module's ports."""
    text = re.sub(r"//.*", "", Path(source).read_text())
    header = re.search(r"\bmodule\s+%s\b.*?\((.*?)\);" % top, text, re.S)
    if not header:
        raise RuntimeError(f"{source}: no port list of module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+?)(?=,\s*(?:input|output|inout)\b|$)",
            header.group(1), re.S):
        for name in re.findall(r"\w+", names):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise RuntimeError(f"{source}: no ports in module {top}")
    return ports


def lef_macro(path, name):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s$" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not macro:
        raise RuntimeError(f"{path}: no macro {name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise RuntimeError(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin, content in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", content)
        use = re.search(r"USE (\w+)", content)
        pins[pin] = {"direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes(content, f"{path} pin {pin}")}
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    blocked = shapes(obstruction.group(1), f"{path} OBS") if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, blocked


def shapes(text, where):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) >= 6:
            found.append((layer, *map(float, words[1:5])))
        else:
            raise RuntimeError(f"{where}: unread line '{line.strip()}'")
    return found


def routing_layers(tech_lef):
    text = Path(tech_lef).read_text()
    return [name for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M)
            if re.search(r"^\s*TYPE ROUTING ;", body, re.M)]


def lane_places(def_file, cell, count):
    """{lane index: (x, y, orientation)} from the COMPONENTS of the strip's DEF, in um."""
    places = {}
    units = 1000.0
    pattern = re.compile(r"^\s*- u_lane(\d+) %s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)" % cell)
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                places[int(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
            if line.startswith("END COMPONENTS"):
                break
    if sorted(places) != list(range(count)):
        raise RuntimeError(f"{def_file}: lanes {sorted(places)} placed, not 0 to {count - 1}")
    return places


def union_area(rects):
    """Area of the union of rectangles (x0, y0, x1, y1)."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rect, box):
    x0, y0, x1, y1 = max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def edges(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touched = set()
    if x0 <= EDGE:
        touched.add("west")
    if x1 >= width - EDGE:
        touched.add("east")
    if y0 <= EDGE:
        touched.add("south")
    if y1 >= height - EDGE:
        touched.add("north")
    return touched


def planned_edge(name, values):
    base = name.split("[")[0]
    if base == values["clock_port"]:
        return "south"
    for edge, key in (("south", "south_port_pattern"), ("west", "west_port_patterns"), ("east", "east_port_patterns")):
        patterns = values[key].split()
        if any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns):
            return edge
    return None


def centre(shape):
    return ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)


class Verdicts:
    def __init__(self):
        self.failures = 0

    def __call__(self, name, problems, note=""):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {len(problems)} problems")
            for problem in problems[:20]:
                print(f"  {problem}")
        else:
            print(f"PASS {name}{': ' + note if note else ''}")


def main():
    lef = Path(sys.argv[1] if len(sys.argv) > 1 else setting("STRIP_LEF", "build/handoff/ulc.lef"))
    settings = setting("TOP_SETTINGS", "flow/top/settings.tcl")
    rtl = setting("TOP_RTL", "rtl/ulc.sv")
    lane_lef = Path(setting("LANE_LEF", "build/ulc_lane/views/ulc_lane.lef"))
    def_file = Path(setting("TOP_DEF", "build/ulc/final.def"))
    for path in (lef, lane_lef, def_file, Path(rtl), Path(settings)):
        if not path.is_file() or path.stat().st_size == 0:
            print(f"FAIL inputs: {path} is missing or empty")
            return 1
    try:
        values = plan(settings)
        top = values["design_top"]
        ports = rtl_ports(rtl, top)
        (width, height), pins, blocked = lef_macro(lef, top)
        (lane_width, _), lane_pins, _ = lef_macro(lane_lef, values["lane_cell"])
        lanes = lane_places(def_file, values["lane_cell"], int(values["lane_count"]))
        layers = routing_layers(values["tech_lef"])
        die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", open(def_file).read(4096), re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(def_file).read(4096), re.M)
    except (RuntimeError, OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    verdict = Verdicts()
    supplies = {values["power_net"]: "POWER", values["ground_net"]: "GROUND"}
    signals = {name: pin for name, pin in pins.items() if name not in supplies}

    # outline
    problems = []
    if not die or not units:
        problems.append(f"{def_file} has no DIEAREA or UNITS")
    else:
        scale = float(units.group(1))
        outline = [int(value) / scale for value in die.groups()]
        if outline[:2] != [0.0, 0.0] or abs(outline[2] - width) > EDGE or abs(outline[3] - height) > EDGE:
            problems.append(f"SIZE {width} BY {height}, die of the layout {outline}")
    verdict("outline", problems, f"{width} x {height} um")

    # ports
    problems = []
    for name in sorted(set(ports) - set(signals)):
        problems.append(f"port {name} of the RTL has no pin")
    for name in sorted(set(signals) - set(ports)):
        problems.append(f"pin {name} is no port of the RTL")
    for name in sorted(set(signals) & set(ports)):
        if (signals[name]["direction"] or "").lower() != ports[name]:
            problems.append(f"pin {name} is {signals[name]['direction']}, the RTL's port {ports[name]}")
        if signals[name]["use"] not in ("SIGNAL", "CLOCK"):
            problems.append(f"pin {name} has USE {signals[name]['use']}")
    verdict("ports", problems, f"{len(signals)} pins for {len(ports)} port bits")

    # sides and layers
    problems = []
    counts = {}
    layer_of = {"south": values["pin_layer_vertical"], "north": values["pin_layer_vertical"],
                "west": values["pin_layer_horizontal"], "east": values["pin_layer_horizontal"]}
    for name, pin in sorted(signals.items()):
        edge = planned_edge(name, values)
        if edge is None:
            problems.append(f"pin {name} has no edge in the pin plan")
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        shape = pin["shapes"][0]
        touched = edges(shape, width, height)
        if touched != {edge}:
            problems.append(f"pin {name} touches {sorted(touched) or 'no edge'}, planned {edge}")
        if shape[0] != layer_of[edge]:
            problems.append(f"pin {name} is on {shape[0]}, planned {layer_of[edge]}")
        counts[edge] = counts.get(edge, 0) + 1
    verdict("sides", problems, ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

    # west and east pins within the spine, clk in the channel between the middle lanes
    problems = []
    lane_height = lef_macro(lane_lef, values["lane_cell"])[0][1]
    halo = float(values["lane_halo"].split()[1])
    low = lanes[0][1] + lane_height + halo
    high = height - float(values["pin_corner_keepout"])
    for name, pin in sorted(signals.items()):
        if planned_edge(name, values) in ("west", "east") and len(pin["shapes"]) == 1:
            _, y = centre(pin["shapes"][0])
            if not low - EDGE <= y <= high + EDGE:
                problems.append(f"pin {name} at y = {y:.3f} um, outside the spine's {low:.3f} to {high:.3f} um")
    clock = signals.get(values["clock_port"])
    middle = int(values["lane_count"]) // 2
    west_end = lanes[middle - 1][0] + lane_width
    east_end = lanes[middle][0]
    if clock and len(clock["shapes"]) == 1:
        x, _ = centre(clock["shapes"][0])
        if not west_end < x < east_end:
            problems.append(f"{values['clock_port']} at x = {x:.3f} um, outside the channel from {west_end:.3f} "
                            f"to {east_end:.3f} um")
    verdict("spine_and_clock", problems)

    # RU pins right below their lane's pin
    problems = []
    checked = 0
    pattern = values["south_port_pattern"].replace("*", ".*")
    for lane_pin, pin in sorted(lane_pins.items()):
        if not re.fullmatch(pattern, lane_pin.split("[")[0]) or len(pin["shapes"]) != 1:
            continue
        base, _, bit = lane_pin.partition("[")
        lane_width_bits = sum(1 for other in lane_pins if other.split("[")[0] == base)
        lane_x, _ = centre(pin["shapes"][0])
        for lane, (x, _, orientation) in sorted(lanes.items()):
            index = lane * lane_width_bits + int(bit.rstrip("]")) if bit else lane
            name = f"{base}[{index}]"
            expected = x + (lane_width - lane_x if orientation in ("FN", "MY") else lane_x)
            top_pin = signals.get(name)
            if not top_pin or len(top_pin["shapes"]) != 1:
                problems.append(f"no single pin {name} for u_lane{lane}/{lane_pin}")
                continue
            found, _ = centre(top_pin["shapes"][0])
            checked += 1
            if abs(found - expected) > EDGE:
                problems.append(f"pin {name} at x = {found:.3f} um, u_lane{lane}/{lane_pin} at {expected:.3f} um")
    if not checked:
        problems.append("no RU pin of the lane found")
    verdict("ru_order", problems, f"{checked} pins below their lane pins")

    # supply pins
    problems = []
    for net, use in supplies.items():
        pin = pins.get(net)
        if not pin:
            problems.append(f"no supply pin {net}")
            continue
        if pin["use"] != use:
            problems.append(f"{net} has USE {pin['use']}, not {use}")
        found = {shape[0] for shape in pin["shapes"]}
        if found != {"M8", "M9"}:
            problems.append(f"{net} has shapes on {sorted(found)}, not on M8 and M9")
    verdict("supplies", problems, ", ".join(
        f"{net} {sum(1 for shape in pins[net]['shapes'] if shape[0] == layer)} on {layer}"
        for net in supplies if net in pins for layer in ("M8", "M9")))

    # obstructions
    problems = []
    deepest = max((max(shape[3] - shape[1], shape[4] - shape[2]) for pin in signals.values()
                   for shape in pin["shapes"]), default=0.0)
    inner = (deepest + INNER_MARGIN, deepest + INNER_MARGIN, width - deepest - INNER_MARGIN,
             height - deepest - INNER_MARGIN)
    target = (inner[2] - inner[0]) * (inner[3] - inner[1])
    for layer in layers:
        rects = [clipped for shape in blocked if shape[0] == layer
                 for clipped in [clip(shape[1:], inner)] if clipped]
        covered = union_area(rects) if rects else 0.0
        if covered < target * (1 - 1e-9):
            problems.append(f"{layer}: {target - covered:.3f} um2 inside the edge is not blocked")
    verdict("obstructions", problems, f"{len(layers)} routing layers blocked inside {deepest + INNER_MARGIN:.3f} um "
                                      "of the edge")

    print(f"{'FAIL' if verdict.failures else 'PASS'} lef: {verdict.failures} of 7 checks failed")
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
