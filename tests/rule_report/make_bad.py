#!/usr/bin/env python3
"""Writes copies of a good DEF, each breaking one rule of the rule report, and copies with a macro placed."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import rule_report  # noqa: E402


MACRO = "rule_macro"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

# a one-pin macro with its met4 split between an obstruction and the pin, each narrower than the gap between
# two reserved tracks, and a met3 obstruction wide enough to cross one
MACRO_WIDTH = 4.6
MACRO_LEF = f"""VERSION 5.8 ;
MACRO {MACRO}
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE {MACRO_WIDTH} BY 5.44 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
        RECT 1.5 2.22 1.9 3.22 ;
    END
  END A
  OBS
    LAYER met3 ;
      RECT 0.2 0.2 4.4 5.24 ;
    LAYER met4 ;
      RECT 0.2 0.2 1.0 5.24 ;
  END
END {MACRO}
END LIBRARY
"""
MACRO_PIN_X = 1.7
MACRO_PIN_Y = 2.72
MACRO_OBSTRUCTION_X = 0.6
MACRO_MET4 = (0.2, 1.9)


def edit(source, target, nets, components, added=None, die=None):
    """Copies the DEF, adding routing before the end of the named nets, moving the named components, adding
    components and nets and setting the die."""
    added = added or {}
    section = None
    current = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                line = f"{section} {int(words[1]) + len(added.get(section, []))} ;\n"
            elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                writer.writelines(f"    {entry}\n" for entry in added.get(section, []))
                section = None
            elif words and words[0] == "DIEAREA" and die is not None:
                line = f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;\n"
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

    # small macro above the rows: clear of the tracks, then its obstruction on a track, then its pin
    # the pin case is placed flipped, so that it fails only when the orientation is applied. unflipped at that x,
    # every met4 shape of the macro stands clear of the tracks
    with open(f"{arguments.folder}/{MACRO}.lef", "w") as writer:
        writer.write(MACRO_LEF)
    centre = rule_report.RESERVED_OFFSET_UM + track * rule_report.RESERVED_PITCH_UM
    y = 16.32
    placements = {
        "macro.def": (centre + rule_report.RESERVED_PITCH_UM / 2 - sum(MACRO_MET4) / 2, "N"),
        "obstruction.def": (centre - MACRO_OBSTRUCTION_X, "N"),
        "pin.def": (centre - (MACRO_WIDTH - MACRO_PIN_X), "FN"),
    }
    for name, (x, orient) in placements.items():
        pin_x = MACRO_PIN_X if orient == "N" else MACRO_WIDTH - MACRO_PIN_X
        via_x = int(round((x + pin_x) * units))
        via_y = int(round((y + MACRO_PIN_Y) * units))
        x = int(round(x * units))
        added = {"COMPONENTS": [f"- u_macro {MACRO} + FIXED ( {x} {int(y * units)} ) {orient} ;"],
                 "NETS": [f"- n_macro ( flop_c Q ) ( u_macro A ) + USE SIGNAL "
                          f"+ ROUTED met3 ( {via_x} {via_y} ) M3M4_PR ;"]}
        edit(arguments.good, f"{arguments.folder}/{name}", {}, {}, added)
        print(f"{name}: {MACRO} at x {x / units:.2f} um {orient}, pin A reached by a via3 at x {via_x / units:.2f} um, "
              f"reserved track at x {centre:.2f} um")

    # kit SRAM beside the rows on a die widened to hold it
    if SRAM not in masters:
        sys.exit(f"no {SRAM} in the LEFs")
    width, height = masters[SRAM]["size"]
    x = int(math.ceil(design.die[2] / units + 10)) * int(units)
    die = (x + int(round((width + 10) * units)), int(round((height + 20) * units)))
    added = {"COMPONENTS": [f"- u_sram {SRAM} + FIXED ( {x} {int(10 * units)} ) FN ;"]}
    edit(arguments.good, f"{arguments.folder}/sram.def", {}, {}, added, die)
    print(f"sram.def: {SRAM} at x {x / units:.2f} um, flipped, die {die[0] / units:.2f} x {die[1] / units:.2f} um")


if __name__ == "__main__":
    main()
