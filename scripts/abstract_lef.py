#!/usr/bin/env python3
"""Abstract LEF for the chip from OpenROAD's unbloated abstract of the routed block.

The pins are kept as written. Every other layer that holds metal is obstructed over the whole outline,
except met4, which stays open along each reserved track wherever the block has no met4 within spacing
of a track wire, so that the chip's router can use those tracks.
"""

import argparse
import sys

RESERVED_OFFSET_UM = 0.46
RESERVED_PITCH_UM = 3.68
RESERVED_LAYER = "met4"


def read_layer_rules(path, name):
    """Width of one routing layer and its spacing by width of the wider shape, from the technology LEF."""
    width = None
    spacings = []
    inside = False
    for line in open(path):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words[:2] == ["LAYER", name]:
            inside = True
        elif inside and words[:2] == ["END", name]:
            break
        elif inside and words[:1] == ["WIDTH"] and len(words) == 2:
            width = float(words[1])
        elif inside and words[:1] == ["SPACING"] and len(words) == 2:
            spacings.append((0.0, float(words[1])))
        elif inside and words[:1] == ["WIDTH"] and len(words) == 3:
            spacings.append((float(words[1]), float(words[2])))
    if width is None or not spacings:
        sys.exit(f"abstract_lef: no width or spacing for {name} in {path}")
    return width, sorted(spacings)


def spacing_for(spacings, shape_width):
    return max(spacing for threshold, spacing in spacings if shape_width >= threshold)


def read_abstract(path):
    """The lines before OBS, the outline, the layers under OBS and every met4 shape, pins included."""
    head = []
    size = None
    layers = []
    metal = []
    section = None
    layer = None
    with open(path) as reader:
        for line in reader:
            words = line.replace(";", " ").split()
            if not words:
                if section != "obs":
                    head.append(line)
                continue
            key = words[0]
            if key == "OBS":
                section = "obs"
                continue
            if section == "obs":
                if key == "END":
                    section = "done"
                elif key == "LAYER":
                    layer = words[1]
                    layers.append(layer)
                elif key == "RECT" and layer == RESERVED_LAYER:
                    metal.append(tuple(float(word) for word in words[1:5]))
                elif key == "POLYGON" and layer == RESERVED_LAYER:
                    numbers = [float(word) for word in words[1:]]
                    metal.append((min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
                continue
            if section == "done":
                continue
            head.append(line)
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer == RESERVED_LAYER:
                metal.append(tuple(float(word) for word in words[1:5]))
    if size is None or section != "done":
        sys.exit(f"abstract_lef: {path} has no SIZE or no complete OBS")
    return head, size, layers, metal


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def reserved_obstruction(size, metal, width, spacings):
    """met4 rectangles: the outline less an open slot along each reserved track, and the slot where metal reaches it."""
    die_width, die_height = size
    half = width / 2 + spacing_for(spacings, width)
    widest = width / 2 + max(spacing for _, spacing in spacings)
    tracks = []
    x = RESERVED_OFFSET_UM
    while x + half <= die_width:
        tracks.append(x)
        x = round(x + RESERVED_PITCH_UM, 6)

    rects = []
    west = 0.0
    for track in tracks:
        if track - half > west:
            rects.append((west, 0.0, track - half, die_height))
        west = track + half
    if west < die_width:
        rects.append((west, 0.0, die_width, die_height))

    # metal within spacing of a track wire closes the slot over its own height
    closed = {track: [] for track in tracks}
    for x1, y1, x2, y2 in metal:
        reach = width / 2 + spacing_for(spacings, min(x2 - x1, y2 - y1))
        first = max(0, int((x1 - widest - RESERVED_OFFSET_UM) // RESERVED_PITCH_UM))
        for index in range(first, len(tracks)):
            track = tracks[index]
            if track - widest >= x2:
                break
            if x1 < track + reach and x2 > track - reach:
                closed[track].append((y1, y2))
    blocked = 0.0
    for track in tracks:
        for low, high in merge(closed[track]):
            rects.append((track - half, low, track + half, high))
            blocked += high - low
    return rects, len(tracks), blocked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shapes", help="write_abstract_lef -bloat_factor 0 output, without the reserved track blockages")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True, help="technology LEF")
    arguments = parser.parse_args()

    width, spacings = read_layer_rules(arguments.tech, RESERVED_LAYER)
    head, size, layers, metal = read_abstract(arguments.shapes)
    rects, tracks, blocked = reserved_obstruction(size, metal, width, spacings)

    with open(arguments.output, "w") as writer:
        writer.writelines(head)
        writer.write("  OBS\n")
        for layer in dict.fromkeys(layers):
            writer.write(f"    LAYER {layer} ;\n")
            if layer == RESERVED_LAYER:
                for x1, y1, x2, y2 in rects:
                    writer.write(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n")
            else:
                writer.write(f"     RECT  0 0 {size[0]:.3f} {size[1]:.3f} ;\n")
        writer.write("  END\n")
        name = next(line.split()[1] for line in head if line.split()[:1] == ["MACRO"])
        writer.write(f"END {name}\nEND LIBRARY\n")
    print(f"abstract: {tracks} reserved tracks, {len(metal)} {RESERVED_LAYER} shapes, "
          f"{blocked:.2f} um of {tracks * size[1]:.2f} um of track closed by block metal")


if __name__ == "__main__":
    main()
