#!/usr/bin/env python3
"""Shifts patterns through every scan chain of a gate netlist and checks each chain's length and order."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

PERIOD_NS = {"clk": 50, "pclk": 40}
SNAPSHOTS = 32
TAIL_CYCLES = 64
HELD_HIGH = {"rst_n", "presetn", "test_mode", "scan_en"}


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        header = re.match(r"chain (\d+) domain (\w+) length (\d+)", line)
        if header:
            chains.append({"number": int(header.group(1)), "domain": header.group(2), "length": int(header.group(3)),
                           "flops": []})
        else:
            chains[-1]["flops"].append(words[0])
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"chain {chain['number']}: {len(chain['flops'])} flops listed for length {chain['length']}")
    return chains


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def top_ports(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"no module {top} in the netlist")
    ports = {}
    body = text[start.end():text.index("endmodule", start.end())]
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def cell_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def macro_pins(liberty_paths):
    macros = {}
    for path in liberty_paths:
        cell = None
        pins = None
        current = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                pins = macros.setdefault(cell, {})
                continue
            found = re.match(r"\s*(bus|pin)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
            if found and cell:
                kind, name = found.groups()
                bits = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
                if bits and bits.group(1) in pins:
                    pins[bits.group(1)]["width"] = abs(int(bits.group(2)) - int(bits.group(3))) + 1
                elif kind == "bus" or not bits:
                    current = name
                    pins[current] = {"direction": None, "width": 1}
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and current and pins[current]["direction"] is None:
                pins[current]["direction"] = found.group(1)
    return macros


def empty_modules(names, macros):
    lines = []
    for name in sorted(names):
        if name not in macros:
            sys.exit(f"no cell model or Liberty view for {name}")
        pins = macros[name]
        lines.append(f"module {name} ({', '.join(pins)});")
        for pin, info in pins.items():
            width = f"[{info['width'] - 1}:0] " if info["width"] > 1 else ""
            lines.append(f"  {info['direction']} {width}{pin};")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def instance_span(text, name):
    found = re.search(r"^\s*\w+\s+" + re.escape(reference(name)) + r"\s*\(", text, re.M)
    if not found:
        sys.exit(f"no instance {name} in the netlist")
    return found.end(), text.index(");", found.end())


def scan_data(text, name):
    start, end = instance_span(text, name)
    found = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    return start + found.start(1), start + found.end(1), found.group(1)


def break_chain(text, chains, request):
    # swap: flops p and p+1 trade places, so the chain keeps its length and loses its order
    # cut: the flop's scan data input is tied low
    fields = request.split(":")
    number, position = int(fields[0]), int(fields[1])
    kind = fields[2] if len(fields) > 2 else "swap"
    flops = next(chain for chain in chains if chain["number"] == number)["flops"]
    if kind == "cut":
        edits = [(scan_data(text, flops[position]), "1'b0")]
    elif kind == "swap" and position + 2 < len(flops):
        spans = [scan_data(text, flops[position + offset]) for offset in range(3)]
        edits = [(spans[0], spans[2][2]), (spans[1], spans[0][2]), (spans[2], spans[1][2])]
    else:
        sys.exit(f"cannot {kind} chain {number} at {position}")
    for (start, end, _), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    print(f"broken: chain {number} position {position} ({kind}, {flops[position]})")
    return text


def bench(ports, chains, cycles, snapshot_from, top):
    lines = ["`timescale 1ns / 1ps", "module scan_bench;"]
    connections = []
    for port, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"  reg {width} {port};")
        else:
            lines.append(f"  wire {width} {port};")
        connections.append(f".{port}({port})")
    lines.append("  integer outputs, snapshots;")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")

    lines.append("  initial begin")
    for port, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"    {port} = {'~0' if port in HELD_HIGH else '0'};")
    lines.append('    outputs = $fopen("outputs.txt", "w");')
    lines.append('    snapshots = $fopen("snapshots.txt", "w");')
    lines.append("  end")

    for domain, period in PERIOD_NS.items():
        members = [chain for chain in chains if chain["domain"] == domain]
        if not members:
            continue
        width = len(members)
        lines.append("")
        lines.append(f"  reg [{width - 1}:0] {domain}_pattern [0:{cycles[domain] - 1}];")
        lines.append(f"  reg {domain}_done;")
        lines.append(f"  integer {domain}_cycle;")
        lines.append("  initial begin")
        lines.append(f"    {domain}_done = 0;")
        lines.append(f'    $readmemb("{domain}_pattern.mem", {domain}_pattern);')
        lines.append(f"    for ({domain}_cycle = 0; {domain}_cycle < {cycles[domain]}; "
                     f"{domain}_cycle = {domain}_cycle + 1) begin")
        lines.append(f"      #{period / 4};")
        for chain in members:
            lines.append(f'      $fwrite(outputs, "out {chain["number"]} %0d %b\\n", {domain}_cycle, '
                         f'scan_out[{chain["number"]}]);')
        lines.append(f"      if ({domain}_cycle >= {snapshot_from[domain]}) begin")
        for chain in members:
            flops = ", ".join(f"dut.{reference(flop)}.Q" for flop in chain["flops"])
            lines.append(f'        $fwrite(snapshots, "snap {chain["number"]} %0d %b\\n", {domain}_cycle, {{{flops}}});')
        lines.append("      end")
        for index, chain in enumerate(members):
            lines.append(f"      scan_in[{chain['number']}] = {domain}_pattern[{domain}_cycle][{index}];")
        lines.append(f"      #{period / 4} {domain} = 1;")
        lines.append(f"      #{period / 2} {domain} = 0;")
        lines.append("    end")
        lines.append(f"    {domain}_done = 1;")
        lines.append("  end")

    done = " && ".join(f"{domain}_done" for domain in PERIOD_NS if any(c["domain"] == domain for c in chains))
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    wait ({done});")
    lines.append("    $fclose(outputs);")
    lines.append("    $fclose(snapshots);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def check(chains, patterns, work):
    outputs = {}
    for line in open(os.path.join(work, "outputs.txt")):
        _, number, cycle, value = line.split()
        outputs.setdefault(int(number), {})[int(cycle)] = value
    snapshots = {}
    for line in open(os.path.join(work, "snapshots.txt")):
        _, number, cycle, bits = line.split()
        snapshots.setdefault(int(number), {})[int(cycle)] = bits

    failed = []
    for chain in chains:
        number, length = chain["number"], chain["length"]
        pattern = patterns[number]
        seen = outputs.get(number, {})

        # output delayed by exactly the length
        wrong = [cycle for cycle in range(length, len(pattern)) if seen.get(cycle) != str(pattern[cycle - length])]

        # each flop holds the bit shifted in position + 1 cycles before
        misplaced = set()
        taken = snapshots.get(number, {})
        for cycle, bits in taken.items():
            for position, bit in enumerate(bits):
                if cycle - 1 - position < 0 or bit != str(pattern[cycle - 1 - position]):
                    misplaced.add(position)
        misplaced = sorted(misplaced)

        checked = len(pattern) - length
        if wrong or misplaced or len(taken) < SNAPSHOTS:
            failed.append(number)
            where = ", ".join(chain["flops"][position] for position in misplaced[:4])
            print(f"chain {number:2} {chain['domain']:4} length {length:4}: FAIL, output wrong in {len(wrong)} of "
                  f"{checked} cycles (first {wrong[:1]}), {len(misplaced)} flops out of order "
                  f"(positions {misplaced[:8]}{': ' + where if where else ''}), {len(taken)} snapshots")
        else:
            print(f"chain {number:2} {chain['domain']:4} length {length:4}: pass, output equals input delayed by "
                  f"{length} over {checked} cycles, every flop in order over {len(taken)} snapshots")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True, help="folder for the bench and the simulation files")
    parser.add_argument("--top", default="dubhe_vma")
    parser.add_argument("--liberty", nargs="*", default=os.environ.get("MACRO_LIBS", "").split(),
                        help="views of the macros, which the bench models as empty modules")
    parser.add_argument("--break", dest="broken", metavar="CHAIN:POSITION[:cut]",
                        help="swap the flop at POSITION with the next one, or tie its scan input low, in a copy")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    models = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v")]
    chains = read_chains(arguments.chains)
    os.makedirs(arguments.work, exist_ok=True)
    for stale in glob.glob(os.path.join(arguments.work, "*.txt")):
        os.remove(stale)

    # netlist copy and macro models
    text = open(arguments.netlist).read()
    if arguments.broken:
        text = break_chain(text, chains, arguments.broken)
    netlist = os.path.join(arguments.work, "netlist.v")
    open(netlist, "w").write(text)
    known = cell_modules(models) | {arguments.top}
    used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)) - known - {"module"}
    macros = os.path.join(arguments.work, "macros.v")
    open(macros, "w").write(empty_modules(used, macro_pins(arguments.liberty)))

    # patterns
    generator = random.Random(arguments.seed)
    cycles = {}
    snapshot_from = {}
    patterns = {}
    for domain in PERIOD_NS:
        members = [chain for chain in chains if chain["domain"] == domain]
        if not members:
            continue
        longest = max(chain["length"] for chain in members)
        cycles[domain] = longest + TAIL_CYCLES
        snapshot_from[domain] = cycles[domain] - SNAPSHOTS
        rows = [[generator.randint(0, 1) for _ in range(cycles[domain])] for _ in members]
        for chain, row in zip(members, rows):
            patterns[chain["number"]] = row
        with open(os.path.join(arguments.work, f"{domain}_pattern.mem"), "w") as memory:
            for cycle in range(cycles[domain]):
                memory.write("".join(str(row[cycle]) for row in reversed(rows)) + "\n")
    unknown = {chain["domain"] for chain in chains} - set(cycles)
    if unknown:
        sys.exit(f"no clock period for domain {', '.join(sorted(unknown))}")

    open(os.path.join(arguments.work, "bench.v"), "w").write(
        bench(top_ports(text, arguments.top), chains, cycles, snapshot_from, arguments.top))

    # simulation
    started = time.time()
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_bench", "-o", "bench.vvp",
                       *models, "macros.v", "netlist.v", "bench.v"]
    subprocess.run(compile_command, cwd=arguments.work, check=True)
    compiled = time.time()
    with open(os.path.join(arguments.work, "vvp.log"), "w") as log:
        subprocess.run(["vvp", "-n", "bench.vvp"], cwd=arguments.work, check=True, stdout=log)
    finished = time.time()
    print(f"iverilog {compiled - started:.0f} s, vvp {finished - compiled:.0f} s, "
          + ", ".join(f"{domain} {count} cycles" for domain, count in cycles.items()))

    failed = check(chains, patterns, arguments.work)
    if failed:
        print(f"SCAN SHIFT FAIL: chains {' '.join(str(number) for number in failed)}")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops")


if __name__ == "__main__":
    main()
