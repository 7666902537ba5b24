#!/usr/bin/env python3
"""Writes bad copies of the good views, each wrong in one place, into a folder per case."""

import argparse
import os
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "shift")


def view_files(top):
    files = [f"{top}.lef", "final.v", "final_power.v", f"{top}.spef", f"{top}.gds"]
    files += [f"{top}__{corner}.lib" for corner in CORNERS]
    files += [f"{top}_{mode}.sdc" for mode in MODES]
    files += [f"reports/views_{corner}.txt" for corner in CORNERS]
    return files


def case_folder(build, folder, top, name, replaced):
    """A folder of links to the good views, with the replaced files left for the caller to write."""
    target = os.path.join(folder, name)
    os.makedirs(os.path.join(target, "reports"), exist_ok=True)
    for file in view_files(top):
        path = os.path.join(target, file)
        if os.path.lexists(path):
            os.remove(path)
        if file not in replaced:
            os.symlink(os.path.abspath(os.path.join(build, file)), path)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()
    build = arguments.build
    top = arguments.top
    for file in view_files(top):
        if not os.path.isfile(os.path.join(build, file)):
            sys.exit(f"make_bad: good view {file} missing in {build}")

    case_folder(build, arguments.folder, top, "good", ())

    # one pin moved north by one met3 track
    lef = f"{top}.lef"
    target = case_folder(build, arguments.folder, top, "moved_pin", (lef,))
    text = open(os.path.join(build, lef)).read()
    match = re.search(r"(PIN in_valid\b.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text, re.S)
    if not match:
        sys.exit("make_bad: no in_valid pin in the LEF")
    x1, y1, x2, y2 = (float(v) for v in match.group(2, 3, 4, 5))
    moved = f"{match.group(1)}{x1:.3f} {y1 + 0.68:.3f} {x2:.3f} {y2 + 0.68:.3f}"
    open(os.path.join(target, lef), "w").write(text[:match.start()] + moved + text[match.end():])

    # one setup check 0.3 ns late
    model = f"{top}__ss_100C_1v60.lib"
    target = case_folder(build, arguments.folder, top, "wrong_setup", (model,))
    text = open(os.path.join(build, model)).read()
    match = re.search(r'(pin\("in_valid"\).*?setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)', text, re.S)
    if not match:
        sys.exit("make_bad: no in_valid setup arc in the ss model")
    late = f"{match.group(1)}{float(match.group(2)) + 0.3:.5f}"
    open(os.path.join(target, model), "w").write(text[:match.start()] + late + text[match.end():])

    # the fast model with clock-to-output doubled, as if the slow corner had leaked into it
    model = f"{top}__ff_n40C_1v95.lib"
    target = case_folder(build, arguments.folder, top, "slow_outputs", (model,))
    text = open(os.path.join(build, model)).read()

    def doubled(match):
        values = ",".join(f"{2 * float(v):.5f}" for v in match.group(2).split(","))
        return f'{match.group(1)}{values}"'

    text = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)"', doubled, text)
    open(os.path.join(target, model), "w").write(text)

    # one cell left out of the netlist
    netlist = "final.v"
    target = case_folder(build, arguments.folder, top, "dropped_cell", (netlist,))
    dropped = False
    with open(os.path.join(build, netlist)) as reader, open(os.path.join(target, netlist), "w") as writer:
        for line in reader:
            if not dropped and re.match(r"\s*sky130_fd_sc_hd__\w+\s+\S+\s*\(.*\);\s*$", line):
                dropped = True
                continue
            writer.write(line)

    # a flow derate left in the chip's constraints
    sdc = f"{top}_func.sdc"
    target = case_folder(build, arguments.folder, top, "derate_in_sdc", (sdc,))
    text = open(os.path.join(build, sdc)).read()
    open(os.path.join(target, sdc), "w").write(text + "set_timing_derate -late 1.05\n")

    # the typical model missing
    case_folder(build, arguments.folder, top, "missing_model", (f"{top}__tt_025C_1v80.lib",))


if __name__ == "__main__":
    main()
