#!/usr/bin/env python3
"""Circles over the ECO's cells in the three pictures, as drawing commands for convert."""

import sys
from pathlib import Path

marks, folder = Path(sys.argv[1]), Path(sys.argv[2])
lines = marks.read_text().split("\n")
width, height = map(float, lines[0].split())
cells = [tuple(map(float, line.split())) for line in lines[1:] if line.strip()]
if not cells:
    sys.exit(f"{marks}: no cells")

# picture: left and top edge of its area in microns, pixels per micron, circle radius
pictures = {
    "strip": (0.0, height, 1600 / width, 10),
    "hub": (700.0, height, 1600 / 140, 8),
    "west": (0.0, height, 1200 / 60, 8),
}
for name, (left, top, scale, radius) in pictures.items():
    commands = []
    for x, y in cells:
        column = (x - left) * scale
        row = (top - y) * scale
        commands.append(f"circle {column:.0f},{row:.0f} {column + radius:.0f},{row:.0f}")
    (folder / f"marks_{name}.mvg").write_text("\n".join(commands) + "\n")
