"""Open the lane's signal pins in its abstract.

The abstract is written with every occupied layer blocked over the whole lane,
and that block also covers the pins, so that each wire into a lane pin shorts
with the obstruction. This script cuts, on the pin's own layer, a channel from
the lane's edge over the pin, widened by a spacing on each side, out of the
obstruction. Pins that lie inside the lane and not on an edge get a hole of
their own size plus the spacing.

usage: open_pins.py BLOCKED.lef OPEN.lef SPACING_UM
"""
import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1$", re.S | re.M)
LAYER = re.compile(r"^\s+LAYER (\S+)")
RECT = re.compile(r"^\s+RECT\s+(\S+) (\S+) (\S+) (\S+)")


def pin_shapes(text):
    """(layer, x0, y0, x1, y1) of every signal and clock pin."""
    shapes = []
    for match in PIN.finditer(text):
        body = match.group(2)
        if not re.search(r"USE (SIGNAL|CLOCK)", body):
            continue
        layer = None
        for line in body.splitlines():
            found = LAYER.match(line)
            if found:
                layer = found.group(1)
            found = RECT.match(line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
    return shapes


def subtract(rect, hole):
    """The parts of rect outside hole, as at most four rectangles."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    parts = []
    if y0 < hy0:
        parts.append((x0, y0, x1, hy0))
    if hy1 < y1:
        parts.append((x0, hy1, x1, y1))
    low, high = max(y0, hy0), min(y1, hy1)
    if x0 < hx0:
        parts.append((x0, low, hx0, high))
    if hx1 < x1:
        parts.append((hx1, low, x1, high))
    return parts


def holes(shapes, width, height, spacing):
    """Each pin's channel to the nearest edge that it touches, by layer."""
    edge = 0.001
    found = {}
    for layer, x0, y0, x1, y1 in shapes:
        hole = [x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing]
        if y0 <= edge:
            hole[1] = -1.0
        if y1 >= height - edge:
            hole[3] = height + 1.0
        if x0 <= edge:
            hole[0] = -1.0
        if x1 >= width - edge:
            hole[2] = width + 1.0
        found.setdefault(layer, []).append(tuple(hole))
    return found


def main():
    source, target, spacing = sys.argv[1], sys.argv[2], float(sys.argv[3])
    text = open(source).read()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not size:
        sys.exit(f"{source}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    shapes = pin_shapes(text)
    if not shapes:
        sys.exit(f"{source}: no signal pins")
    head, sep, rest = text.partition("  OBS\n")
    if not sep:
        sys.exit(f"{source}: no OBS section")
    body, sep, tail = rest.partition("  END\n")
    if not sep:
        sys.exit(f"{source}: OBS section not closed")

    cut = holes(shapes, width, height, spacing)
    lines = []
    layer = None
    rects = {}
    order = []
    for line in body.splitlines():
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
            order.append(layer)
            rects[layer] = []
            continue
        found = RECT.match(line)
        if not found or layer is None:
            sys.exit(f"{source}: unread line in OBS: {line.strip()}")
        rects[layer].append(tuple(map(float, found.groups())))
    opened = 0
    for layer in order:
        kept = rects[layer]
        for hole in cut.get(layer, []):
            before = len(kept)
            kept = [part for rect in kept for part in subtract(rect, hole)]
            opened += len(kept) != before
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;" for a, b, c, d in kept]
    with open(target, "w") as out:
        out.write(head + "  OBS\n" + "\n".join(lines) + "\n  END\n" + tail)
    print(f"{len(shapes)} pin shapes, {sum(len(v) for v in cut.values())} channels cut")


if __name__ == "__main__":
    main()
