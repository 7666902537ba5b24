#!/usr/bin/env python3
"""Holds the hand-off views to the database they came from."""

import argparse
import os
import re
import sys

RESERVED_OFFSET_UM = 0.46
RESERVED_PITCH_UM = 3.68
RESERVED_LAYER = "met4"
OBSTRUCTED_LAYERS = ("met1", "met2", "met3")
CHIP_LAYER = "met5"
PLACE_TOLERANCE_UM = 0.0015

# a model arc agrees with the block's own timing at its corner within 10 ps
DELAY_TOLERANCE_NS = 0.010

CORNER_CONDITIONS = {
    "ss_100C_1v60": (1.60, 100.0),
    "tt_025C_1v80": (1.80, 25.0),
    "ff_n40C_1v95": (1.95, -40.0),
}
MODE_SETTINGS = {
    "func": {"clk": 12.5, "pclk": 20.0, "case": "0"},
    "shift": {"clk": 50.0, "pclk": 50.0, "case": "1"},
}
CASE_PORTS = ("scan_en", "test_mode")
CLOCK_PORTS = ("clk", "pclk")
POWER_PINS = ("VPWR", "VGND")
EXAMPLES = 10


class CheckError(Exception):
    pass


def read_reference(path):
    if not os.path.isfile(path):
        raise CheckError(f"reference {path} not found")
    reference = {"die": None, "pins": {}, "cells": {}, "macros": [], "arcs": []}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "die":
            reference["die"] = tuple(float(w) for w in words[1:5])
        elif words[0] == "pin":
            pin = reference["pins"].setdefault(words[1], {"direction": words[2], "shapes": []})
            pin["shapes"].append((words[3], tuple(float(w) for w in words[4:8])))
        elif words[0] == "cells":
            reference["cells"][words[1]] = int(words[2])
        elif words[0] == "macro":
            reference["macros"].append((words[1], words[2], tuple(float(w) for w in words[3:7])))
        elif words[0] == "arc":
            reference["arcs"].append((words[1], words[2], words[3], words[4], float(words[5])))
    if reference["die"] is None or not reference["pins"] or not reference["cells"]:
        raise CheckError(f"reference {path} has no die, pins or cells")
    return reference


def rect(words):
    return tuple(float(w) for w in words[:4])


def read_abstract(path):
    if not os.path.isfile(path):
        raise CheckError(f"LEF {path} not found")
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    for line in open(path):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN" and section is None:
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and section == "pin" and len(words) == 2 and words[1] in macro["pins"]:
            section = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = "done"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and section == "pin":
            pin["shapes"].append((layer, rect(words[1:])))
        elif key == "RECT" and section == "obs":
            macro["obstructions"].setdefault(layer, []).append(rect(words[1:]))
    if macro["size"] is None or section != "done":
        raise CheckError(f"LEF {path} has no SIZE or no complete OBS")
    return macro


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1] + 1e-6:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def read_layer(path, name):
    width = None
    spacing = None
    inside = False
    for line in open(path):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words[:2] == ["LAYER", name]:
            inside = True
        elif inside and words[:2] == ["END", name]:
            break
        elif inside and words[:1] == ["WIDTH"] and len(words) == 2:
            width = float(words[1])
        elif inside and words[:2] == ["WIDTH", "0"] and len(words) == 3:
            spacing = float(words[2])
    if width is None or spacing is None:
        raise CheckError(f"no width or spacing for {name} in {path}")
    return width, spacing


def same_box(a, b):
    return all(abs(x - y) <= PLACE_TOLERANCE_UM for x, y in zip(a, b))


def check_abstract(path, reference, tech):
    macro = read_abstract(path)
    problems = []
    die = reference["die"]
    if macro["name"] != reference["top"]:
        problems.append(f"macro {macro['name']}, database {reference['top']}")
    if not same_box((0.0, 0.0) + macro["size"], die):
        problems.append(f"size {macro['size'][0]} x {macro['size'][1]}, database die {die}")

    # pins
    names = set(macro["pins"])
    wanted = set(reference["pins"])
    for name in sorted(wanted - names):
        problems.append(f"pin {name} missing")
    for name in sorted(names - wanted):
        problems.append(f"pin {name} not in the database")
    moved = 0
    for name in sorted(names & wanted):
        lef_pin = macro["pins"][name]
        db_pin = reference["pins"][name]
        if lef_pin["direction"] != db_pin["direction"]:
            problems.append(f"pin {name} {lef_pin['direction']}, database {db_pin['direction']}")
        unmatched = list(db_pin["shapes"])
        for layer, box in lef_pin["shapes"]:
            match = next((i for i, (other_layer, other) in enumerate(unmatched)
                          if other_layer == layer and same_box(box, other)), None)
            if match is None:
                moved += 1
                problems.append(f"pin {name} {layer} ({box[0]:.3f}, {box[1]:.3f}) ({box[2]:.3f}, {box[3]:.3f}) "
                                f"not in the database")
            else:
                unmatched.pop(match)
        for layer, box in unmatched:
            problems.append(f"pin {name} {layer} ({box[0]:.3f}, {box[1]:.3f}) ({box[2]:.3f}, {box[3]:.3f}) "
                            f"missing from the LEF")

    # obstructions
    obstructions = macro["obstructions"]
    for layer in OBSTRUCTED_LAYERS:
        if not any(box[0] <= die[0] + PLACE_TOLERANCE_UM and box[1] <= die[1] + PLACE_TOLERANCE_UM and
                   box[2] >= die[2] - PLACE_TOLERANCE_UM and box[3] >= die[3] - PLACE_TOLERANCE_UM
                   for box in obstructions.get(layer, [])):
            problems.append(f"{layer} not obstructed over the outline")
    if CHIP_LAYER in obstructions:
        problems.append(f"{CHIP_LAYER} obstructed, but it belongs to the chip")

    # reserved tracks: full-height met4 obstruction everywhere but a slot along each track
    width, spacing = read_layer(tech, RESERVED_LAYER)
    half = width / 2 + spacing
    tracks = []
    x = RESERVED_OFFSET_UM
    while x + half <= die[2]:
        tracks.append(x)
        x = round(x + RESERVED_PITCH_UM, 6)
    met4 = obstructions.get(RESERVED_LAYER, [])
    full = merge([(box[0], box[2]) for box in met4 if box[1] <= die[1] and box[3] >= die[3]])
    gaps = []
    west = die[0]
    for low, high in full:
        if low > west + 1e-6:
            gaps.append((west, low))
        west = max(west, high)
    if west < die[2] - 1e-6:
        gaps.append((west, die[2]))
    slots = [(track - half, track + half) for track in tracks]
    if len(gaps) != len(slots) or any(abs(a[0] - b[0]) > PLACE_TOLERANCE_UM or abs(a[1] - b[1]) > PLACE_TOLERANCE_UM
                                      for a, b in zip(gaps, slots)):
        extra = [gap for gap in gaps if not any(abs(gap[0] - s[0]) <= PLACE_TOLERANCE_UM and
                                                abs(gap[1] - s[1]) <= PLACE_TOLERANCE_UM for s in slots)]
        problems.append(f"{RESERVED_LAYER} leaves {len(gaps)} full-height openings for {len(slots)} reserved tracks"
                        + (f", first stray opening x {extra[0][0]:.3f} to {extra[0][1]:.3f}" if extra else ""))
    open_length = 0.0
    open_tracks = 0
    for low, high in slots:
        closed = merge([(box[1], box[3]) for box in met4 if box[0] < high - 1e-6 and box[2] > low + 1e-6
                        and not (box[1] <= die[1] and box[3] >= die[3])])
        length = die[3] - die[1] - sum(b - a for a, b in closed)
        open_length += length
        open_tracks += length > 0
    if open_tracks == 0:
        problems.append(f"no reserved track is open anywhere on {RESERVED_LAYER}")
    summary = (f"{len(names)} pins, {moved} moved, size {macro['size'][0]} x {macro['size'][1]} um, "
               f"{open_tracks} of {len(tracks)} reserved tracks open for {open_length:.0f} of "
               f"{len(tracks) * (die[3] - die[1]):.0f} um")
    return problems, summary


def liberty_groups(text):
    """Pins of the model with their direction, capacitance and timing groups."""
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index - 1]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        capacitance = re.search(r"\bcapacitance\s*:\s*([-\d.eE]+)", body)
        timings = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            begin = timing.end()
            depth = 1
            position = begin
            while depth and position < len(body):
                if body[position] == "{":
                    depth += 1
                elif body[position] == "}":
                    depth -= 1
                position += 1
            group = body[begin:position - 1]
            related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table in re.finditer(r"\b(\w+)\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", group):
                values = re.search(r'values\s*\(\s*"([^"]*)"', table.group(3))
                index = re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(3))
                if values:
                    tables[table.group(1)] = (
                        [float(v) for v in index.group(1).split(",")] if index else None,
                        [float(v) for v in values.group(1).split(",")])
            timings.append({"related": related.group(1) if related else None,
                            "type": kind.group(1) if kind else None, "tables": tables})
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "capacitance": float(capacitance.group(1)) if capacitance else 0.0, "timings": timings}
    return pins


def lookup(table, load):
    index, values = table
    if index is None or len(values) == 1:
        return values[0]
    if load <= index[0]:
        i = 0
    elif load >= index[-1]:
        i = len(index) - 2
    else:
        i = next(k for k in range(len(index) - 1) if index[k] <= load <= index[k + 1])
    fraction = (load - index[i]) / (index[i + 1] - index[i])
    return values[i] + fraction * (values[i + 1] - values[i])


def check_model(path, corner, reference):
    if not os.path.isfile(path):
        raise CheckError(f"model {path} not found")
    text = open(path).read()
    problems = []
    header = text[:text.find("library")]
    if "typical" not in header or "SRAM" not in header:
        problems.append("no header on the SRAMs' typical-only models")
    library = re.search(r'library\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    if not library or corner not in library.group(1):
        problems.append(f"library {library.group(1) if library else 'missing'}, corner {corner}")
    cell = re.search(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    if not cell or cell.group(1) != reference["top"]:
        problems.append(f"cell {cell.group(1) if cell else 'missing'}, database {reference['top']}")
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    wanted_voltage, wanted_temperature = CORNER_CONDITIONS[corner]
    if not voltage or not temperature or abs(float(voltage.group(1)) - wanted_voltage) > 0.005 or \
       abs(float(temperature.group(1)) - wanted_temperature) > 0.5:
        problems.append(f"nominal {voltage.group(1) if voltage else '?'} V {temperature.group(1) if temperature else '?'} C, "
                        f"corner {corner}")

    # pins
    pins = liberty_groups(text)
    wanted = reference["pins"]
    for name in sorted(set(wanted) - set(pins)):
        problems.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(wanted)):
        problems.append(f"pin {name} not in the database")
    for name in sorted(set(pins) & set(wanted)):
        if name in POWER_PINS:
            continue
        if pins[name]["direction"] != wanted[name]["direction"].lower():
            problems.append(f"pin {name} {pins[name]['direction']}, database {wanted[name]['direction']}")

    # sampled arcs
    kinds = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output_max": "rising_edge"}
    compared = 0
    worst = 0.0
    for name, check, clock, transition, value in reference["arcs"]:
        if check not in kinds:
            continue
        table_name = {"setup": f"{transition}_constraint", "hold": f"{transition}_constraint",
                      "clock_to_output_max": f"cell_{transition}"}[check]
        arcs = [t for t in pins.get(name, {}).get("timings", []) if t["related"] == clock and t["type"] == kinds[check]]
        if not arcs or table_name not in arcs[0]["tables"]:
            problems.append(f"{name} {check} {transition} from {clock}: no arc in the model, block {value:.3f} ns")
            continue
        # outputs are compared unloaded, at the pin's own capacitance
        load = pins[name]["capacitance"]
        model = lookup(arcs[0]["tables"][table_name], load)
        error = model - value
        compared += 1
        worst = max(worst, abs(error))
        if abs(error) > DELAY_TOLERANCE_NS:
            problems.append(f"{name} {check} {transition} from {clock}: model {model:.3f} ns, block {value:.3f} ns")
    if not compared:
        problems.append("no arc compared")
    summary = f"{len(pins)} pins, {compared} sampled arcs compared, largest difference {worst * 1000:.1f} ps"
    return problems, summary


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} not found")
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    ports = 0
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        bits = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        ports += bits * len(match.group(4).split(","))
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+\S+\s*\(", text, re.M):
        cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return module.group(1) if module else None, ports, cells


def check_netlist(path, reference, with_power):
    module, ports, cells = read_netlist(path)
    problems = []
    if module != reference["top"]:
        problems.append(f"module {module}, database {reference['top']}")
    wanted_ports = len([p for p in reference["pins"] if with_power or p not in POWER_PINS])
    if ports != wanted_ports:
        problems.append(f"{ports} ports, database {wanted_ports}")
    for master in sorted(set(cells) | set(reference["cells"])):
        if cells.get(master, 0) != reference["cells"].get(master, 0):
            problems.append(f"{master}: {cells.get(master, 0)} cells, database {reference['cells'].get(master, 0)}")
    summary = f"{ports} ports, {sum(cells.values())} cells of {len(cells)} masters"
    return problems, summary


def check_parasitics(path, reference):
    if not os.path.isfile(path):
        raise CheckError(f"SPEF {path} not found")
    problems = []
    header = []
    design = None
    ports = 0
    section = None
    with open(path) as reader:
        for line in reader:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                break
            if words[0].startswith("//") and section is None:
                header.append(line)
            elif words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = words[0]
            elif section == "*PORTS" and len(words) > 1 and words[1] in ("I", "O", "B"):
                ports += 1
    text = "".join(header)
    if "rcx" not in text or "corner" not in text:
        problems.append("header names no extraction rules or RC corner")
    if design != reference["top"]:
        problems.append(f"design {design}, database {reference['top']}")
    wanted_ports = len([p for p in reference["pins"] if p not in POWER_PINS])
    if ports != wanted_ports:
        problems.append(f"{ports} ports, database {wanted_ports}")
    return problems, f"design {design}, {ports} ports, {len(header)} header lines"


def check_constraints(path, mode, reference):
    if not os.path.isfile(path):
        raise CheckError(f"SDC {path} not found")
    problems = []
    settings = MODE_SETTINGS[mode]
    clocks = {}
    cases = {}
    inputs = {}
    outputs = {}
    bounded = set()
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if "get_pins" in line or "get_cells" in line or command in ("set_timing_derate", "set_max_transition",
                                                                    "set_propagated_clock"):
            problems.append(f"internal setting: {line[:80]}")
            continue
        names = [name for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]", line)
                 for name in (braced or bare).split()]
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period ([\d.]+)", line)
            if name and period:
                clocks[name.group(1)] = float(period.group(1))
        elif command == "set_case_analysis":
            for name in names:
                cases[name] = line.split()[1]
        elif command == "set_max_delay" and re.search(r"-from (\[list )?\[get_ports", line):
            for name in names:
                bounded.add(name)
        elif command in ("set_input_delay", "set_output_delay"):
            target = inputs if command == "set_input_delay" else outputs
            side = "max" if "-max" in line else "min" if "-min" in line else "both"
            for name in names:
                target.setdefault(name, set()).update(("max", "min") if side == "both" else (side,))
    for clock in CLOCK_PORTS:
        if clocks.get(clock) is None or abs(clocks[clock] - settings[clock]) > 1e-3:
            problems.append(f"clock {clock} period {clocks.get(clock)}, {mode} wants {settings[clock]}")
    for port in CASE_PORTS:
        if cases.get(port) != settings["case"]:
            problems.append(f"case analysis on {port}: {cases.get(port)}, {mode} wants {settings['case']}")
    unconstrained = []
    for name, pin in reference["pins"].items():
        if name in CLOCK_PORTS or name in CASE_PORTS or name in POWER_PINS:
            continue
        target = inputs if pin["direction"] == "INPUT" else outputs
        if target.get(name) != {"max", "min"} and name not in bounded:
            unconstrained.append(name)
    if unconstrained:
        problems.append(f"{len(unconstrained)} ports without a max and a min budget, for example {unconstrained[0]}")
    summary = (f"clocks {', '.join(f'{k} {v} ns' for k, v in sorted(clocks.items()))}, "
               f"{len(inputs)} input and {len(outputs)} output budgets, {len(bounded)} ports under a maximum delay, "
               f"case analysis {', '.join(f'{k} {v}' for k, v in sorted(cases.items()))}")
    return problems, summary


def check_layout(path, reference):
    if not os.path.isfile(path):
        raise CheckError(f"GDS {path} not found")
    try:
        import klayout.db as layout_db
    except ImportError:
        try:
            import pya as layout_db
        except ImportError:
            raise CheckError("no klayout module in this Python (run it with PYTHON_EXE)")
    layout = layout_db.Layout()
    layout.read(path)
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [reference["top"]]:
        problems.append(f"top cells {tops}, database {reference['top']}")
        return problems, "no single top cell"
    top = layout.cell(reference["top"])
    units = layout.dbu
    bbox = top.bbox()
    die = reference["die"]
    outline = (bbox.left * units, bbox.bottom * units, bbox.right * units, bbox.top * units)
    if any(abs(a - b) > 0.5 for a, b in zip(outline, die)):
        problems.append(f"layout extent ({outline[0]:.2f}, {outline[1]:.2f}) ({outline[2]:.2f}, {outline[3]:.2f}), "
                        f"database die {die}")

    # macros: the same masters, each where the database has it
    masters = {master for _, master, _ in reference["macros"]}
    placed = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in masters:
            box = instance.bbox()
            placed.append((name, (box.left * units, box.bottom * units, box.right * units, box.top * units)))
    unmatched = list(placed)
    for inst, master, box in reference["macros"]:
        match = next((i for i, (name, other) in enumerate(unmatched)
                      if name == master and all(abs(a - b) <= 1.0 for a, b in zip(box, other))), None)
        if match is None:
            problems.append(f"{inst} {master} not in the layout at ({box[0]:.2f}, {box[1]:.2f})")
        else:
            unmatched.pop(match)
    for name, box in unmatched:
        problems.append(f"{name} in the layout at ({box[0]:.2f}, {box[1]:.2f}), not in the database")
    summary = f"top {reference['top']}, {len(placed)} SRAM instances of {len(reference['macros'])} in the database"
    return problems, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF, for the met4 width and spacing")
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()
    build = arguments.build
    top = arguments.top

    results = []

    def report(name, run):
        try:
            problems, summary = run()
        except Exception as error:
            problems, summary = [f"cannot run: {type(error).__name__} {error}"], "input missing or unreadable"
        print(f"{'PASS' if not problems else 'FAIL'}  {name}: {summary}")
        for problem in problems[:EXAMPLES]:
            print(f"        {problem}")
        if len(problems) > EXAMPLES:
            print(f"        and {len(problems) - EXAMPLES} more")
        results.append(not problems)

    references = {}
    for corner in arguments.corners:
        try:
            references[corner] = read_reference(f"{build}/reports/views_{corner}.txt")
            references[corner]["top"] = top
        except CheckError as error:
            references[corner] = error

    def reference_of(corner):
        if corner not in CORNER_CONDITIONS:
            raise CheckError(f"unknown corner {corner}")
        if isinstance(references[corner], CheckError):
            raise references[corner]
        return references[corner]

    print(f"view check on {build}")
    report("lef", lambda: check_abstract(f"{build}/{top}.lef", reference_of(arguments.corners[0]), arguments.tech))
    for corner in arguments.corners:
        report(f"liberty {corner}",
               lambda corner=corner: check_model(f"{build}/{top}__{corner}.lib", corner, reference_of(corner)))
    report("netlist", lambda: check_netlist(f"{build}/final.v", reference_of(arguments.corners[0]), False))
    report("power netlist", lambda: check_netlist(f"{build}/final_power.v", reference_of(arguments.corners[0]), True))
    report("gds", lambda: check_layout(f"{build}/{top}.gds", reference_of(arguments.corners[0])))
    report("spef", lambda: check_parasitics(f"{build}/{top}.spef", reference_of(arguments.corners[0])))
    for mode in MODE_SETTINGS:
        report(f"sdc {mode}", lambda mode=mode: check_constraints(f"{build}/{top}_{mode}.sdc", mode,
                                                                  reference_of(arguments.corners[0])))

    failed = results.count(False)
    print("VIEW CHECK " + ("PASS" if not failed else f"FAIL ({failed} of {len(results)})"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
