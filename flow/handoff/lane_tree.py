"""Prints the latency that the lane's own clock tree adds behind its clock pin, for the
integration notes, from the clock tree arcs of each timing view at one slew on the clock pin.

usage: lane_tree.py SLEW_PS VIEW.lib ...

For each view it prints the least and the greatest delay of the min_clock_tree_path and
max_clock_tree_path arcs, rise and fall, interpolated at the slew. A view without both arcs,
or a slew outside a table's index, stops the script."""
import re
import sys
from pathlib import Path

ARC = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*"
                 r"cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\);\s*\}\s*"
                 r"cell_fall\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\);", re.S)


def template(text, name):
    match = re.search(r"lu_table_template\(%s\)\s*\{(.*?)\}" % re.escape(name), text, re.S)
    if not match:
        sys.exit(f"no table template {name}")
    variable = re.search(r"variable_1\s*:\s*(\w+)", match.group(1)).group(1)
    if "transition" not in variable:
        sys.exit(f"template {name} is indexed by {variable}, not a transition")
    return [float(value) for value in re.search(r"index_1\(\"([^\"]*)\"", match.group(1)).group(1).split(",")]


def at(index, values, slew):
    if len(index) != len(values):
        sys.exit(f"a table of {len(values)} values has an index of {len(index)}")
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= slew <= high:
            return first + (second - first) * (slew - low) / (high - low)
    sys.exit(f"slew {slew} ps lies outside the index {index[0]} to {index[-1]}")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    slew = float(sys.argv[1])
    for path in sys.argv[2:]:
        text = Path(path).read_text()
        if not re.search(r'time_unit\s*:\s*"1ps"', text):
            sys.exit(f"{path}: time unit is not 1ps")
        delays = {"min": [], "max": []}
        for kind, rise_table, rise, fall_table, fall in ARC.findall(text):
            for table, values in ((rise_table, rise), (fall_table, fall)):
                delays[kind].append(at(template(text, table), [float(value) for value in values.split(",")], slew))
        if not delays["min"] or not delays["max"]:
            sys.exit(f"{path}: no min and max clock tree arcs")
        every = delays["min"] + delays["max"]
        print(f"{Path(path).name} slew {slew:g} ps: min_clock_tree_path {min(delays['min']):.1f} to "
              f"{max(delays['min']):.1f} ps, max_clock_tree_path {min(delays['max']):.1f} to "
              f"{max(delays['max']):.1f} ps, all {min(every):.1f} to {max(every):.1f} ps")


if __name__ == "__main__":
    main()
