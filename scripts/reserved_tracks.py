#!/usr/bin/env python3
"""Lists the reserved met4 tracks of the routed design by x range: free over the die height, crossed only by the
SRAMs' own met4, or crossed by the block's wiring."""

import argparse
import glob
import os
import sys

import rule_report
from rule_report import RESERVED_LAYER, RESERVED_OFFSET_UM, RESERVED_PITCH_UM, InputError


def macro_obstructions(paths, layer_name):
    """OBS rectangles on one layer for each macro of the LEFs, in microns about the macro's origin."""
    obstructions = {}
    for path in paths:
        macro = None
        inside = False
        layer = None
        for line in open(path):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                obstructions.setdefault(macro, [])
            elif words[0] == "OBS" and macro is not None:
                inside = True
            elif words[0] == "END" and len(words) == 1 and inside:
                inside = False
            elif inside and words[0] == "LAYER":
                layer = words[1]
            elif inside and words[0] == "RECT" and layer == layer_name:
                obstructions[macro].append(rule_report.rect_of(words[1:]))
    return obstructions


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


class Tracks:
    def __init__(self):
        self.reach = None
        self.wiring = {}

    def start(self, design):
        layer = design.layers.get(RESERVED_LAYER, {})
        if "width" not in layer or "spacing" not in layer:
            raise InputError(f"no {RESERVED_LAYER} width or spacing in the technology LEF")
        self.width = layer["width"]
        self.spacing = layer["spacing"]
        self.reach = (layer["width"] / 2 + layer["spacing"]) * design.units - 1
        self.offset = RESERVED_OFFSET_UM * design.units
        self.pitch = RESERVED_PITCH_UM * design.units
        self.count = int((design.die[2] - self.offset) // self.pitch) + 1

    def indices(self, box):
        first = max(0, -int(-(box[0] - self.reach - self.offset) // self.pitch))
        last = min(self.count - 1, int((box[2] + self.reach - self.offset) // self.pitch))
        return [k for k in range(first, last + 1)
                if box[0] < self.offset + k * self.pitch + self.reach and box[2] > self.offset + k * self.pitch - self.reach]

    def add(self, design, net, shape, origin):
        layer, box, kind, _ = shape
        if layer != RESERVED_LAYER:
            return
        if self.reach is None:
            self.start(design)
        for k in self.indices(box):
            self.wiring.setdefault(k, []).append((net, box))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/dubhe_vma")
    parser.add_argument("--def", dest="design", help="routed DEF (default: BUILD/final.def)")
    parser.add_argument("--lef", action="append", help="technology, cell and macro LEFs (default: the platform's and "
                                                        "BUILD/kit/*.lef)")
    arguments = parser.parse_args()

    if arguments.lef:
        lefs = arguments.lef
    else:
        platform = os.path.expandvars("$FLOW_HOME/platforms/sky130hd/lef")
        lefs = [f"{platform}/sky130_fd_sc_hd.tlef", f"{platform}/sky130_fd_sc_hd_merged.lef"]
        lefs += sorted(glob.glob(f"{arguments.build}/kit/*.lef"))
    path = arguments.design or f"{arguments.build}/final.def"

    try:
        if not os.path.isfile(path):
            raise InputError(f"DEF {path} not found")
        layers, lef_vias, masters = rule_report.read_lef(lefs)
        if RESERVED_LAYER not in layers:
            raise InputError(f"the LEFs hold no {RESERVED_LAYER}")
        obstructions = macro_obstructions(lefs, RESERVED_LAYER)
        tracks = Tracks()
        design = rule_report.read_def(path, layers, lef_vias, masters, tracks.add)
        if tracks.reach is None:
            tracks.start(design)

        # the macros' own met4: every pin shape and obstruction, placed
        units = design.units
        macros = {}
        for name, component in design.components.items():
            master = masters.get(component["master"])
            if master is None or not master["class"].startswith("BLOCK") or component["x"] is None:
                continue
            width, height = master["size"]
            origin_x, origin_y = master["origin"]
            rects = [rect for pin in master["pins"].values() for layer, rect in pin["shapes"] if layer == RESERVED_LAYER]
            rects += obstructions.get(component["master"], [])
            placed = []
            for rect in rects:
                box = tuple(v * units for v in (rect[0] + origin_x, rect[1] + origin_y, rect[2] + origin_x,
                                                rect[3] + origin_y))
                placed.append(rule_report.place_rect(box, component["x"], component["y"], width * units,
                                                     height * units, component["orient"]))
            macros[name] = placed
        if not macros:
            raise InputError("no placed macro in the DEF")
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"reserved tracks: cannot run: {type(error).__name__} {error}")
        print("RESERVED TRACKS FAIL")
        return 1

    sram = {}
    for name, boxes in macros.items():
        for box in boxes:
            for k in tracks.indices(box):
                sram.setdefault(k, {}).setdefault(name, []).append((box[1], box[3]))

    # a router's via into a macro pin lies inside the pin shape, so it takes nothing more from the track
    def inside_macro(box):
        return any(m[0] <= box[0] and m[1] <= box[1] and box[2] <= m[2] and box[3] <= m[3]
                   for boxes in macros.values() for m in boxes)

    wired = {}
    for k, hits in tracks.wiring.items():
        outside = [(net, box) for net, box in hits if not inside_macro(box)]
        if outside:
            wired[k] = outside

    def x_of(k):
        return (tracks.offset + k * tracks.pitch) / units

    def label(k):
        if k not in sram:
            return "free"
        return "SRAM " + ", ".join(sorted(sram[k]))

    print(f"reserved tracks on {path}")
    print(f"{RESERVED_LAYER} x = {RESERVED_OFFSET_UM:.2f} + {RESERVED_PITCH_UM:.2f} k um, k = 0 to {tracks.count - 1}, "
          f"{tracks.width:.2f} um wide, {tracks.spacing:.2f} um spacing; die {design.die[2] / units:.2f} x "
          f"{design.die[3] / units:.2f} um")
    free = [k for k in range(tracks.count) if k not in sram and k not in wired]
    crossed = [k for k in range(tracks.count) if k in sram]
    print(f"{len(free)} tracks free over the die height, {len(crossed)} crossed by SRAM met4, "
          f"{len(wired)} crossed by block wiring")

    print("by x range (block wiring listed below):")
    groups = []
    for k in range(tracks.count):
        if groups and groups[-1][0] == label(k) and groups[-1][2] == k - 1:
            groups[-1][2] = k
        else:
            groups.append([label(k), k, k])
    for name, first, last in groups:
        spans = ""
        if name != "free":
            names = sorted(set().union(*(sram[k].keys() for k in range(first, last + 1))))
            for instance in names:
                lows = [span for k in range(first, last + 1) for span in sram[k].get(instance, [])]
                bottom = min(low for low, _ in lows) / units
                top = max(high for _, high in lows) / units
                spans += f"{',' if spans else ''} {instance} y {bottom:.2f} to {top:.2f}"
            name = "SRAM"
        print(f"  x {x_of(first):8.2f} to {x_of(last):8.2f}  k {first:3d} to {last:3d}  {last - first + 1:3d} tracks  "
              f"{name}{spans}")

    print("crossed by block wiring:")
    for k in sorted(wired):
        hits = wired[k]
        spans = merge([(box[1] / units, box[3] / units) for _, box in hits])
        nets = sorted({net for net, _ in hits})
        where = "within an SRAM's x range" if k in sram else "outside the SRAMs"
        print(f"  x {x_of(k):8.2f}  k {k:3d}  {len(hits)} shape{'s' if len(hits) > 1 else ''} of {', '.join(nets[:3])}"
              f"{' and others' if len(nets) > 3 else ''} at y {', '.join(f'{low:.2f} to {high:.2f}' for low, high in spans)}, "
              f"{where}")
    print("RESERVED TRACKS LISTED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
