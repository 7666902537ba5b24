#!/usr/bin/env python3
"""Holds the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys

NORTH_ROW = ["u_snap", "u_buf0", "u_buf1", "u_soft0"]
SOUTH_ROW = ["u_res0", "u_res1", "u_res2", "u_soft1"]
ROW_INSET_UM = 60.0
STARTING_UTILIZATION = 0.46
HALO_UM = 5.44
RESERVED_OFFSET_UM = 0.46
RESERVED_PITCH_UM = 3.68
# a reserved track opens over a macro met4 pin and 0.4 um past its ends, one spacing from the pad of a via3
# inside the pin
PIN_OPENING_UM = 0.4
ROUTING_LAYERS = ["met1", "met2", "met3", "met4"]
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__(df|edf|dl[rx]|sedf)")
PIN_SIDES = [
    (re.compile(r"^in_"), "west"),
    (re.compile(r"^(sym_|fit_)"), "east"),
    (re.compile(r"^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|pstrb|pprot|prdata|pready|pslverr)\b"), "south"),
    (re.compile(r"^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)\b"), "north"),
]


def read_lef(paths):
    """Masters with their size, pins (signal direction and met4 shapes) and class."""
    masters = {}
    layers = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        section = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and section is None:
                layer = words[1]
                layers.setdefault(layer, {})
                section = "layer"
            elif section == "layer" and words[0] in ("WIDTH", "SPACING") and len(words) == 2:
                layers[layer].setdefault(words[0].lower(), float(words[1]))
            elif section == "layer" and words[0] == "END" and len(words) > 1 and words[1] == layer:
                section = None
            elif words[0] == "MACRO":
                master = {"name": words[1], "pins": {}, "class": ""}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "met4": []}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT" and layer == "met4":
                pin["met4"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                master = None
    return masters, layers


def read_def(path):
    """Die, rows, components, pins, blockages, special wires and nets of a DEF."""
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "special": [], "nets": {}}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, _ = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, (int(x) + int(count_x) * int(step_x)) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][name] = {
            "master": match.group(2),
            "placed": place is not None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n") if section else []:
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if layer and place:
            x, y = int(place.group(2)) / units, int(place.group(3)) / units
            x1, y1, x2, y2 = (int(v) / units for v in layer.groups()[1:])
            design["pins"][match.group(1).replace("\\", "")] = {
                "layer": layer.group(1), "x": x, "y": y, "box": (x + x1, y + y1, x + x2, y + y2)}
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        layer = re.search(r"- LAYER (\S+)", entry)
        kind = layer.group(1) if layer else "placement"
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            design["blockages"].append((kind, tuple(int(v) / units for v in rect.groups())))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for layer in re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section.group(1) if section else ""):
        design["special"].append(layer)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n") if section else []:
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        design["nets"][match.group(1).replace("\\", "")] = [(i.replace("\\", ""), p) for i, p in pins]
    design["units"] = units
    return design


def box(component, master):
    """Placed outline of a component."""
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def areas(design, masters):
    """Standard-cell area without taps, tap area and macro area."""
    cells = taps = macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif component["master"] == TAP:
            taps += area
        elif "SPACER" not in master["class"]:
            cells += area
    return cells, taps, macros


def core_area(design):
    west = min(row[0] for row in design["rows"])
    east = max(row[2] for row in design["rows"])
    south = min(row[1] for row in design["rows"])
    north = max(row[1] for row in design["rows"]) + 2.72
    return west, south, east, north


def wrapper_of(name):
    match = re.search(r"(?:^|[./])(u_\w+)\.u_macro$", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/dubhe_vma")
    parser.add_argument("--def", dest="placed", help="placed DEF (default: BUILD/place.def)")
    parser.add_argument("--floorplan", help="floorplan DEF (default: BUILD/floorplan.def)")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    platform = os.path.expandvars("$FLOW_HOME/platforms/sky130hd/lef")
    lefs = [f"{platform}/sky130_fd_sc_hd.tlef", f"{platform}/sky130_fd_sc_hd_merged.lef"]
    lefs += sorted(glob.glob(f"{arguments.build}/kit/*.lef"))
    masters, layers = read_lef(lefs)
    placed = read_def(arguments.placed or f"{arguments.build}/place.def")
    floorplan = read_def(arguments.floorplan or f"{arguments.build}/floorplan.def")
    failures = []
    listed = []

    # a miss that signoff/pending lists under the check's key is reported but does not fail the run
    pending = set()
    if os.path.exists(arguments.pending):
        pending = {line.split()[0] for line in open(arguments.pending) if line.strip() and not line.startswith("#")}

    def check(condition, message, key=None):
        print(("ok    " if condition else "FAIL  ") + message + (f" (listed as {key})" if not condition and key in pending else ""))
        if not condition:
            (listed if key in pending else failures).append(message)

    # outline
    die_west, die_south, die_east, die_north = placed["die"]
    width = die_east - die_west
    height = die_north - die_south
    check(abs(width - 2 * height) < 0.01, f"outline {width:.2f} x {height:.2f} um is 2:1, long side east-west")

    # utilization
    core_west, core_south, core_east, core_north = core_area(floorplan)
    core = (core_east - core_west) * (core_north - core_south)
    cells, taps, macros = areas(floorplan, masters)
    start = (cells + macros) / core
    check(abs(start - STARTING_UTILIZATION) < 0.005,
          f"starting utilization {100 * start:.2f}% (scan netlist and macros over the core, taps left out)",
          "own:floorplan_utilization")
    print(f"      starting utilization with taps {100 * (cells + taps + macros) / core:.2f}%")
    cells, taps, macros = areas(placed, masters)
    print(f"      placed utilization {100 * (cells + macros) / core:.2f}% without taps, "
          f"{100 * (cells + taps + macros) / core:.2f}% with taps (cells {cells:.0f} um2, taps {taps:.0f} um2, "
          f"macros {macros:.0f} um2, core {core:.0f} um2)")

    # every instance placed
    unplaced = [name for name, component in placed["components"].items() if not component["placed"]]
    check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    # macros, orientation and rows
    macro_boxes = {}
    for name, component in placed["components"].items():
        wrapper = wrapper_of(name)
        if masters[component["master"]]["class"].startswith("BLOCK") and wrapper:
            macro_boxes[wrapper] = (name, component, box(component, masters[component["master"]]))
    for row, orient, names in (("north", "FS", NORTH_ROW), ("south", "N", SOUTH_ROW)):
        missing = [name for name in names if name not in macro_boxes]
        check(not missing, f"{row} row macros present ({', '.join(missing) or 'all'})")
        if missing:
            continue
        for name in names:
            instance, component, outline = macro_boxes[name]
            check(component["orient"] == orient,
                  f"{name} orientation {component['orient']}, read port facing the logic band")
            inset = core_north - outline[3] if row == "north" else outline[1] - core_south
            check(ROW_INSET_UM <= inset < ROW_INSET_UM + 2.72, f"{name} {inset:.2f} um inside the {row} core edge")
        order = [macro_boxes[name][2][0] for name in names]
        check(order == sorted(order), f"{row} row order west to east: {', '.join(names)}")

    # keep-outs
    blocked = [(name, outline) for name, (_, _, outline) in macro_boxes.items()]
    intruders = []
    for name, component in placed["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or not component["placed"]:
            continue
        west, south, east, north = box(component, master)
        for macro, (mw, ms, me, mn) in blocked:
            if west < me + HALO_UM - 0.001 and east > mw - HALO_UM + 0.001 and \
               south < mn + HALO_UM - 0.001 and north > ms - HALO_UM + 0.001:
                intruders.append(f"{name} near {macro}")
    check(not intruders, f"no cell within {HALO_UM} um of a macro ({len(intruders)}: {' '.join(intruders[:5])})")

    # pin sides
    misplaced = []
    for pin, where in placed["pins"].items():
        bare = re.sub(r"\[.*", "", pin)
        west, south, east, north = where["box"]
        side = "west" if west <= die_west + 0.001 else "east" if east >= die_east - 0.001 else \
            "south" if south <= die_south + 0.001 else "north" if north >= die_north - 0.001 else "inside"
        wanted = next((edge for pattern, edge in PIN_SIDES if pattern.match(bare)), None)
        if wanted is None or side != wanted:
            misplaced.append(f"{pin} on {side} for {wanted}")
        elif wanted == "south" and "u_res0" in macro_boxes and where["x"] >= macro_boxes["u_res0"][2][0]:
            misplaced.append(f"{pin} east of residual 0")
        if where["layer"] not in ROUTING_LAYERS:
            misplaced.append(f"{pin} on {where['layer']}")
    check(not misplaced, f"pins on their edges and layers ({len(misplaced)}: {' '.join(misplaced[:5])})")
    if "clk" in placed["pins"] and "u_buf0" in macro_boxes and "u_buf1" in macro_boxes:
        clock = placed["pins"]["clk"]["x"]
        check(macro_boxes["u_buf0"][2][2] < clock < macro_boxes["u_buf1"][2][0],
              f"clk at x {clock:.2f} um over the gap between block buffers A and B")

    # routing layers
    check(set(placed["special"]) <= set(ROUTING_LAYERS),
          f"supply wires on {', '.join(sorted(set(placed['special'])))} only")
    settings = []
    for path in sorted(glob.glob(f"{arguments.flow}/*.tcl")):
        for line in open(path):
            if line.strip().startswith("set_routing_layers"):
                settings.append(line.strip())
    check(settings and all(re.search(r"-signal met1-met4\b", line) and re.search(r"-clock met3-met4\b", line)
                           for line in settings),
          f"flow routes signals on met1 to met4 and clocks on met3 and met4 ({len(settings)} settings)")

    # global-routing resources come from one script (a trial may still override them from the environment), and
    # each global route writes a congestion report of its own
    adjusted = []
    unshared = []
    reports = {}
    for path in sorted(glob.glob(f"{arguments.flow}/*.tcl")):
        name = os.path.basename(path)
        text = open(path).read()
        if name != "routing_layers.tcl" and re.search(r"^\s*set_global_routing_layer_adjustment\s+\S+\s+[0-9.]+\s*$",
                                                      text, re.M):
            adjusted.append(name)
        if re.search(r"^\s*global_route\b", text, re.M) and name != "routing_layers.tcl" \
                and not re.search(r"^\s*source flow/routing_layers.tcl", text, re.M):
            unshared.append(name)
        for report in re.findall(r"-congestion_report_file\s+(\S+)", text):
            reports.setdefault(report, []).append(name)
    shared = [f"{report} ({', '.join(names)})" for report, names in reports.items() if len(names) > 1]
    check(not adjusted and not unshared,
          f"global routes take their layer adjustments from routing_layers.tcl only"
          f" (own adjustments: {', '.join(adjusted) or 'none'}; not sourcing it: {', '.join(unshared) or 'none'})")
    check(not shared, f"each congestion report has one writer ({'; '.join(shared) or 'none shared'})")

    # reserved tracks
    met4 = layers.get("met4", {})
    reach = met4.get("width", 0.3) / 2 + met4.get("spacing", 0.3) - 0.001
    tracks = [RESERVED_OFFSET_UM + k * RESERVED_PITCH_UM
              for k in range(int((die_east - RESERVED_OFFSET_UM) / RESERVED_PITCH_UM) + 1)]
    blockages = {}
    for kind, (west, south, east, north) in placed["blockages"]:
        if kind == "met4":
            blockages.setdefault(round((west + east) / 2, 3), []).append((south, north))
    used = {}
    for net, pins in placed["nets"].items():
        if len(pins) < 2:
            continue
        for instance, pin in pins:
            used.setdefault(instance, set()).add(pin)
    near = []
    own = []
    for wrapper, (instance, component, outline) in sorted(macro_boxes.items()):
        master = masters[component["master"]]
        for pin in sorted(master["pins"]):
            for rect in master["pins"][pin]["met4"]:
                west = outline[0] + rect[0]
                east = outline[0] + rect[2]
                if component["orient"] == "FS":
                    south, north = outline[3] - rect[3], outline[3] - rect[1]
                else:
                    south, north = outline[1] + rect[1], outline[1] + rect[3]
                for track in tracks:
                    if west < track + reach and east > track - reach:
                        own.append((wrapper, pin, track, south, north))
                        if pin in used.get(instance, ()) and master["pins"][pin]["use"] == "SIGNAL":
                            near.append((wrapper, pin, track, south, north))
    uncovered = []
    for track in tracks:
        spans = sorted(blockages.get(round(track, 3), []))
        position = die_south
        for south, north in spans + [(die_north, die_north)]:
            if south > position + 0.001:
                uncovered.append((track, position, south))
            position = max(position, north)
    allowed = []
    for track, south, north in uncovered:
        if not any(abs(track - t) < 0.001 and s - PIN_OPENING_UM - 0.001 < south and north < n + PIN_OPENING_UM + 0.001 for _, _, t, s, n in own):
            allowed.append(f"{track:.2f} {south:.2f}-{north:.2f}")
    check(not allowed, f"{len(tracks)} reserved met4 tracks blocked over the die height but at macro pin shapes "
                       f"({len(allowed)} open spans: {' '.join(allowed[:5])})")
    closed = [f"{w}/{p}" for w, p, t, s, n in near
              if not any(abs(track - t) < 0.001 and s - PIN_OPENING_UM - 0.001 < south and north < n + PIN_OPENING_UM + 0.001
                         for track, south, north in uncovered)]
    check(not closed, f"every used macro met4 pin near a reserved track keeps its own opening ({len(closed)} closed)")
    print(f"      used macro met4 pins on or within spacing of a reserved track, each with its own opening: {len(near)}")
    for wrapper, pin, track, south, north in near:
        print(f"      {wrapper}/{pin} track {track:.2f} um")

    # scan
    plain = [name for name, c in placed["components"].items() if PLAIN_FLOP.search(c["master"])]
    flops = [name for name, c in placed["components"].items() if SCAN_FLOP.search(c["master"])]
    check(flops and not plain, f"every flop a scan flop ({len(flops)} scan, {len(plain)} plain)")
    outputs = {}
    loads = {}
    for net, pins in placed["nets"].items():
        for instance, pin in pins:
            loads.setdefault(net, []).append((instance, pin))
            master = masters.get(placed["components"].get(instance, {}).get("master", ""), {})
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                outputs.setdefault(instance, []).append(net)
    enable_nets = {"scan_en"}
    frontier = ["scan_en"]
    while frontier:
        net = frontier.pop()
        for instance, pin in loads.get(net, []):
            master = placed["components"].get(instance, {}).get("master", "")
            if re.search(r"__(clk)?buf_\d+$", master) and pin == "A":
                for output in outputs.get(instance, []):
                    if output not in enable_nets:
                        enable_nets.add(output)
                        frontier.append(output)
    enabled = {instance for net in enable_nets for instance, pin in loads.get(net, []) if pin == "SCE"}
    check(set(flops) <= enabled, f"scan enable of every flop on scan_en ({len(set(flops) - enabled)} not)")
    stitched = sum(1 for net in placed["nets"].values() for _, pin in net if pin == "SCD")
    print(f"      scan data inputs connected: {stitched} of {len(flops)}")

    # padding
    rows = {}
    for name, component in placed["components"].items():
        master = masters[component["master"]]
        if component["placed"] and not master["class"].startswith("BLOCK"):
            west, south, east, north = box(component, master)
            rows.setdefault(round(south, 2), []).append((west, east, name, component["master"]))
    tight = []
    for row in rows.values():
        row.sort()
        for index, (west, east, name, master_name) in enumerate(row):
            master = masters[master_name]
            inputs = [p for p, pin in master["pins"].items() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]
            padded = (len(inputs) >= 5 and not PLAIN_FLOP.search(master_name) and not SCAN_FLOP.search(master_name)
                      and "CLK" not in master["pins"]) or master_name == "sky130_fd_sc_hd__conb_1"
            if not padded:
                continue
            if index > 0 and west - row[index - 1][1] < 0.46 - 0.001:
                tight.append(name)
            elif index + 1 < len(row) and row[index + 1][0] - east < 0.46 - 0.001:
                tight.append(name)
    check(not tight, f"one free site each side of every padded cell ({len(tight)} not: {' '.join(tight[:5])})")

    if failures:
        print(f"FLOORPLAN CHECK FAIL ({len(failures)})")
    elif listed:
        print(f"FLOORPLAN CHECK OPEN ({len(listed)} listed in {arguments.pending})")
    else:
        print("FLOORPLAN CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
