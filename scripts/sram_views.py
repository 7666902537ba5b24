#!/usr/bin/env python3
"""Run-time copy of an SRAM LEF for the flow.

Every input pin gets a gate area, since the kit's LEF has none and antenna repair would not see the nets
into the macro. The met3 obstruction is opened between the macro's side edges and the ends of its
horizontal supply ring segments, where the GDS has no met3, so that the grid can join the rings there. The
met3 obstruction strips between the pin edges and the rings are taken out too, since the GDS has no met3 there
either, and they stop a via3 inside a met4 pin.
"""

import re
import sys

GATE_AREA = 0.06
SPACING = 0.3


def subtract(rect, hole):
    """Parts of rect outside hole."""
    x1, y1, x2, y2 = rect
    a1, b1, a2, b2 = hole
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [rect]
    parts = []
    if b1 > y1:
        parts.append((x1, y1, x2, b1))
    if b2 < y2:
        parts.append((x1, b2, x2, y2))
    middle_bottom, middle_top = max(y1, b1), min(y2, b2)
    if a1 > x1:
        parts.append((x1, middle_bottom, a1, middle_top))
    if a2 < x2:
        parts.append((a2, middle_bottom, x2, middle_top))
    return [part for part in parts if part[2] - part[0] > 1e-6 and part[3] - part[1] > 1e-6]


def main(source, target):
    lines = open(source).read().splitlines()
    width = None
    ring = []
    pin = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            width = float(words[1])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin in ("vccd1", "vssd1") and layer == "met3":
            x1, y1, x2, y2 = (float(w) for w in words[1:5])
            if x2 - x1 > y2 - y1:
                ring.append((x1, y1, x2, y2))
    bottom_ring = min(y1 for x1, y1, x2, y2 in ring)
    top_ring = max(y2 for x1, y1, x2, y2 in ring)
    corridors = []
    for x1, y1, x2, y2 in ring:
        corridors.append((0.0, y1 - SPACING, x1 + SPACING, y2 + SPACING))
        corridors.append((x2 - SPACING, y1 - SPACING, width, y2 + SPACING))

    output = []
    section = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words and words[0] == "OBS":
            section = "obs"
        elif words and words[0] == "PIN":
            section = "pin"
        elif words and words[0] == "LAYER":
            layer = words[1]
        if section == "obs" and layer == "met3" and words and words[0] == "RECT":
            rect = tuple(float(w) for w in words[1:5])
            if rect[3] <= bottom_ring or rect[1] >= top_ring:
                continue
            parts = [rect]
            for hole in corridors:
                parts = [piece for part in parts for piece in subtract(part, hole)]
            if parts == [rect]:
                output.append(line)
                continue
            indent = re.match(r"\s*", line).group(0)
            output.extend(f"{indent}RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in parts)
            continue
        output.append(line)
        if section == "pin" and words[:2] == ["DIRECTION", "INPUT"]:
            output.append(f"      ANTENNAGATEAREA {GATE_AREA} ;")
    open(target, "w").write("\n".join(output) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
