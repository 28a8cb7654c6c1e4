"""Print the strip's supply feed points for the sign-off configuration.

The multiplexer's bumps stand on a 50 um grid. Each lands on every fourth M9
strap of its net (pitch 12.5 um), VDD from x = 9.915 um and VSS from
x = 28.665 um, in rows from y = 16.32 um. The points are written on the
straps' centre lines, inside the die of 1663.2 x 332.64 um.
"""

DIE = (1663.2, 332.64)
PITCH = 50.0
FIRST = {"VDD": 9.915, "VSS": 28.665}
FIRST_ROW = 16.32


def points(first):
    rows = [FIRST_ROW + PITCH * j for j in range(int((DIE[1] - FIRST_ROW) // PITCH) + 1)]
    columns = [first + PITCH * i for i in range(int((DIE[0] - first) // PITCH) + 1)]
    return [(x, y) for y in rows for x in columns]


def main():
    print("# feed points at the bumps, written by flow/top/bumps.py")
    print("[power]")
    for net, first in FIRST.items():
        entries = ", ".join(f'["M9", {x:.3f}, {y:.2f}]' for x, y in points(first))
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()
