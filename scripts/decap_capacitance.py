#!/usr/bin/env python3

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

CELLS = ["decap_3", "decap_4", "decap_6", "decap_8", "decap_12"]
CORNERS = {
    "tt": {"supply": 1.80, "temperature": 25},
    "ss": {"supply": 1.60, "temperature": 100},
}
FREQUENCY = 1e6
REFERENCE_FARADS = 100e-15
REFERENCE_TOLERANCE = 1e-3
VALUE_LINE = re.compile(r"^(c_\w+)\s*=\s*(\S+)\s*$")


class MeasurementError(Exception):
    pass


def write_deck(path, kit, corner):
    supply = CORNERS[corner]["supply"]
    lines = [
        f"decap cell supply capacitance, {corner} corner",
        # the kit's cell netlists give W and L in microns
        ".option scale=1e-6",
        f".lib {kit}/libs.tech/ngspice/sky130.lib.spice {corner}",
        f".include {kit}/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice",
        f".temp {CORNERS[corner]['temperature']}",
        "",
    ]

    # one supply source per cell, pins VGND VNB VPB VPWR
    for cell in CELLS:
        lines.append(f"v_{cell} supply_{cell} 0 dc {supply} ac 1")
        lines.append(f"x_{cell} 0 0 supply_{cell} supply_{cell} sky130_fd_sc_hd__{cell}")

    # known capacitor under the same bias and analysis
    lines.append(f"v_reference supply_reference 0 dc {supply} ac 1")
    lines.append(f"c_reference supply_reference 0 {REFERENCE_FARADS:.6e}")

    # a source's current flows into its positive node, so a capacitive load gives a negative imaginary part
    lines += ["", ".control", f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}"]
    for name in CELLS + ["reference"]:
        lines.append(f"let c_{name} = -imag(i(v_{name})) / (2 * pi * {FREQUENCY:g})")
        lines.append(f"print c_{name}")
    lines += [".endc", ".end", ""]

    with open(path, "w") as deck:
        deck.write("\n".join(lines))


def parse_values(text, path):
    values = {}
    for line in text.splitlines():
        match = VALUE_LINE.match(line.strip())
        if match:
            name = match.group(1)[2:]
            if name in values:
                raise MeasurementError(f"{path}: {name} printed twice")
            try:
                values[name] = float(match.group(2))
            except ValueError:
                raise MeasurementError(f"{path}: cannot read {line.strip()!r}")

    for name in CELLS + ["reference"]:
        if name not in values:
            raise MeasurementError(f"{path}: no value for {name}")
        if not math.isfinite(values[name]) or values[name] <= 0:
            raise MeasurementError(f"{path}: {name} = {values[name]} F")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--run-dir", help="folder for the decks and logs (default: a new folder under /tmp)")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A")
    spinit = os.path.join(kit, "libs.tech/ngspice/spinit")
    if not os.path.isfile(spinit):
        print(f"error: no {spinit}, check PDK_ROOT", file=sys.stderr)
        return 1

    run_dir = args.run_dir or tempfile.mkdtemp(prefix="decap_capacitance_")
    os.makedirs(run_dir, exist_ok=True)

    # ngspice reads .spiceinit from its working folder, and the kit's models need its settings
    shutil.copy(spinit, os.path.join(run_dir, ".spiceinit"))

    # run the corners side by side
    jobs = {}
    for corner in args.corners:
        deck = os.path.join(run_dir, f"decap_{corner}.cir")
        log = os.path.join(run_dir, f"decap_{corner}.log")
        write_deck(deck, kit, corner)
        with open(log, "w") as output:
            jobs[corner] = (deck, log, subprocess.Popen(["ngspice", "-b", deck], cwd=run_dir,
                                                         stdout=output, stderr=subprocess.STDOUT))

    results = {}
    failed = False
    for corner, (deck, log, process) in jobs.items():
        if process.wait() != 0:
            print(f"error: ngspice exited {process.returncode} on {deck}, see {log}", file=sys.stderr)
            failed = True
            continue
        try:
            results[corner] = parse_values(open(log).read(), log)
        except MeasurementError as error:
            print(f"error: {error}", file=sys.stderr)
            failed = True
    if failed:
        return 1

    # reference check
    for corner in args.corners:
        measured = results[corner]["reference"]
        if abs(measured - REFERENCE_FARADS) > REFERENCE_TOLERANCE * REFERENCE_FARADS:
            print(f"error: {corner} reference capacitor measured {measured * 1e15:.4f} fF, "
                  f"placed {REFERENCE_FARADS * 1e15:.4f} fF", file=sys.stderr)
            failed = True

    # table
    heading = ["cell"] + [f"{c} {CORNERS[c]['supply']:.2f} V {CORNERS[c]['temperature']} C (fF)" for c in args.corners]
    rows = [[f"sky130_fd_sc_hd__{cell}"] + [f"{results[c][cell] * 1e15:.3f}" for c in args.corners]
            for cell in CELLS]
    rows.append([f"reference {REFERENCE_FARADS * 1e15:g} fF"]
                + [f"{results[c]['reference'] * 1e15:.3f}" for c in args.corners])
    widths = [max(len(row[i]) for row in [heading] + rows) for i in range(len(heading))]
    for row in [heading] + rows:
        print("  ".join(text.ljust(width) if i == 0 else text.rjust(width)
                        for i, (text, width) in enumerate(zip(row, widths))))
    print(f"small-signal AC at {FREQUENCY:g} Hz about the corner's supply, decks in {run_dir}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
