#!/usr/bin/env python3
"""Writes three copies of a good DEF, each breaking one rule of the rule report."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import rule_report  # noqa: E402


def edit(source, target, nets, components):
    """Copies the DEF, adding routing before the end of the named nets and moving the named components."""
    section = None
    current = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
            if section == "COMPONENTS" and len(words) > 1 and words[0] == "-" and words[1] in components:
                x, y = components[words[1]]
                line = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", rf"+ \1 ( {x} {y} )", line)
            if section == "NETS" and len(words) > 1 and words[0] == "-":
                current = words[1]
            if section == "NETS" and current in nets and words and (words[-1] == ";" or words[-1].endswith(";")):
                line = line.rstrip()[:-1].rstrip() + f"\n      {nets[current]} ;\n"
                current = None
            writer.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("folder")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    layers, vias, masters = rule_report.read_lef(arguments.lef)
    design = rule_report.read_def(arguments.good, layers, vias, masters, lambda *shape: None)
    units = design.units
    clocks, trunks, _ = rule_report.clock_nets(design)
    if not trunks:
        sys.exit("no clock trunk net in the good DEF")
    os.makedirs(arguments.folder, exist_ok=True)

    # trunk wire on met2, 20 um long, 10 um off the trunk's first cell
    trunk = sorted(trunks)[0]
    instance = next(i for i, _ in design.nets[trunk] if i in design.components)
    x = int(design.components[instance]["x"] + 10 * units)
    y = int(design.components[instance]["y"] + 5 * units)
    edit(arguments.good, f"{arguments.folder}/trunk.def", {trunk: f"+ ROUTED met2 ( {x} {y} ) ( {x + 20 * int(units)} * )"}, {})
    print(f"trunk.def: {trunk} gets a 20 um met2 wire at ({x / units:.2f}, {y / units:.2f})")

    # padded cell moved west against its neighbour
    padded = rule_report.padded_masters(masters)
    clocked = {i for net in clocks for i, _ in design.nets[net]}
    rows = {}
    for name, component in design.components.items():
        master = masters[component["master"]]
        if component["x"] is not None and master["class"].startswith("CORE") and "SPACER" not in master["class"] \
           and not rule_report.ADDED_BY_FILL.search(component["master"]):
            rows.setdefault(component["y"], []).append((component["x"], component["x"] + master["size"][0] * units, name))
    moved = None
    for name in sorted(design.components):
        component = design.components[name]
        if component["master"] not in padded or name in clocked or component["x"] is None:
            continue
        before = [east for west, east, other in rows[component["y"]] if east <= component["x"] and other != name]
        if before:
            moved = (name, int(max(before)), int(component["y"]))
            break
    if moved is None:
        sys.exit("no padded cell with a west neighbour off the clock nets")
    edit(arguments.good, f"{arguments.folder}/padding.def", {}, {moved[0]: moved[1:]})
    print(f"padding.def: {moved[0]} moved to x {moved[1] / units:.2f} um, against its west neighbour")

    # met4 wire on the reserved track nearest the die centre
    signal = next(net for net in sorted(design.nets) if net not in clocks and design.nets[net])
    track = round((design.die[2] / 2 / units - rule_report.RESERVED_OFFSET_UM) / rule_report.RESERVED_PITCH_UM)
    x = int(round((rule_report.RESERVED_OFFSET_UM + track * rule_report.RESERVED_PITCH_UM) * units))
    y = int(math.floor(design.die[3] / 2))
    edit(arguments.good, f"{arguments.folder}/reserved.def", {signal: f"+ ROUTED met4 ( {x} {y} ) ( * {y + 5 * int(units)} )"}, {})
    print(f"reserved.def: {signal} gets a met4 wire on the reserved track at x {x / units:.2f} um")


if __name__ == "__main__":
    main()
