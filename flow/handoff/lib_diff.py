#!/usr/bin/env python3
"""Largest difference between two releases' timing models of the strip, table by table.

Each table of a pin's timing group (delays, transitions, constraints) is matched by pin,
related pin, timing type and table name; pin capacitances are compared as well. Where the two
models index a table differently, the second is interpolated at the first one's points. A table
that only one model has is a failure, since the arcs of the ports must not change.
"""

import argparse
import re
import sys


def numbers_of(text):
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def tables(path):
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    if not unit or unit.group(1) != "ps":
        sys.exit(f"{path}: the time unit is not 1ps")
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = [numbers_of(index) for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = indices
    found = {}
    for pin_match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        pin = pin_match.group(1)
        start = pin_match.end()
        depth = 1
        end = start
        while depth:
            character = text[end]
            depth += {"{": 1, "}": -1}.get(character, 0)
            end += 1
        body = text[start:end]
        for name in ("capacitance", "rise_capacitance", "fall_capacitance"):
            value = re.search(r"^\s*%s\s*:\s*([-\d.eE]+);" % name, body, re.M)
            if value:
                found[(pin, "", "", name)] = ([], [float(value.group(1))])
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            sense = re.search(r"timing_sense\s*:\s*(\w+)", group)
            key = (related.group(1) if related else "",
                   (kind.group(1) if kind else "combinational") + (("/" + sense.group(1)) if sense else ""))
            for table, template, inside in re.findall(r"(\w+)\((\w+)\)\s*\{(.*?)\}", group, re.S):
                if "values" not in inside:
                    continue
                values = numbers_of(re.search(r"values\(([^;]*)\);", inside, re.S).group(1))
                local = [numbers_of(index) for index in re.findall(r'index_\d\("([^"]*)"\)', inside)]
                indices = local or templates.get(template, [])
                # a pin can have several groups of one related pin and type, told apart by their order
                name = (pin,) + key + (table,)
                while name in found:
                    name = name[:4] + (str(int(name[4]) + 1 if len(name) > 4 else 2),)
                found[name] = (indices, values)
    if not found:
        sys.exit(f"{path}: no pin tables read")
    return found


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for low in range(len(points) - 1):
        if x <= points[low + 1] or low == len(points) - 2:
            share = (x - points[low]) / (points[low + 1] - points[low])
            return values[low] + share * (values[low + 1] - values[low])


def at(indices, values, point):
    if not indices:
        return values[0]
    if len(indices) == 1:
        return interpolate(indices[0], values, point[0])
    columns = len(indices[1])
    rows = [interpolate(indices[1], values[row * columns:(row + 1) * columns], point[1])
            for row in range(len(indices[0]))]
    return interpolate(indices[0], rows, point[0])


def difference(before, after):
    indices, values = before
    other_indices, other_values = after
    if indices == other_indices and len(values) == len(other_values):
        return max(abs(a - b) for a, b in zip(values, other_values))
    if len(indices) != len(other_indices):
        return None
    grid = [[]]
    for axis in indices:
        grid = [point + [x] for point in grid for x in axis]
    return max(abs(value - at(other_indices, other_values, point)) for value, point in zip(values, grid))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = tables(args.before)
    after = tables(args.after)
    only = sorted(set(before) ^ set(after))
    for key in only[:10]:
        print("FAIL only in %s: %s" % (args.before if key in before else args.after, " ".join(key)))
    worst = {"ps": (0.0, None), "fF": (0.0, None)}
    by_pin = {}
    compared = 0
    for key in sorted(set(before) & set(after)):
        largest = difference(before[key], after[key])
        if largest is None:
            print("FAIL table axes differ: %s" % " ".join(key))
            only.append(key)
            continue
        compared += 1
        unit = "fF" if key[3].endswith("capacitance") else "ps"
        if largest > worst[unit][0] or worst[unit][1] is None:
            worst[unit] = (largest, key)
        if unit == "ps" and largest > by_pin.get(key[0], (-1.0,))[0]:
            by_pin[key[0]] = (largest, key)
    for unit, (largest, key) in worst.items():
        where = " ".join(part for part in key if part) if key else "nothing compared"
        print("largest difference %.2f %s (%s)" % (largest, unit, where))
    for largest, key in sorted(by_pin.values(), reverse=True)[1:5]:
        print("next %.2f ps (%s)" % (largest, " ".join(part for part in key if part)))
    print("%d tables compared, %d in one model only" % (compared, len(only)))
    return 1 if only else 0


if __name__ == "__main__":
    sys.exit(main())
