#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4"]
VIAS = ["mcon", "via", "via2", "via3"]


def via_kind(name):
    lower = name.lower()
    if lower.startswith("l1m1"):
        return "mcon"
    if lower.startswith("m1m2"):
        return "via"
    if lower.startswith("m2m3"):
        return "via2"
    if lower.startswith("m3m4"):
        return "via3"
    return None


def read_def(path):
    nets = {}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        name = None
        use = "SIGNAL"
        lengths = None
        vias = None
        for line in handle:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lengths = dict.fromkeys(LAYERS, 0.0)
                vias = dict.fromkeys(VIAS, 0)
                use = "SIGNAL"
            if name is None:
                continue
            if "+ USE CLOCK" in text:
                use = "CLOCK"
            words = text.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW").split()
            if words and words[0] == "NEW" and len(words) > 1 and words[1] in lengths:
                points = point.findall(text)
                tail = text[text.rfind(")") + 1:].split()
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    lengths[words[1]] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / 1000.0
                elif len(points) == 1 and tail:
                    kind = via_kind(tail[0].rstrip(";"))
                    if kind:
                        vias[kind] += 1
            if text.endswith(";"):
                nets[name] = (use, lengths, vias)
                name = None
    return nets


def read_spef(path):
    names = {}
    nets = {}
    with open(path) as handle:
        section = None
        net = None
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]), 0.0, 0.0]
                section = None
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                net = None
                section = None
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1].replace("\\", "")
                elif line.strip():
                    section = None
                continue
            if net is None:
                continue
            words = line.split()
            if section == "cap" and len(words) == 4:
                nets[net][1] += float(words[3])
            elif section == "res" and len(words) == 4:
                nets[net][2] += float(words[3])
    return nets


def fit(rows, targets):
    matrix = numpy.array(rows, dtype=float)
    target = numpy.array(targets, dtype=float)
    solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    return solution


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", help="write per-net lengths, cap and resistance here")
    parser.add_argument("--min-length", type=float, default=20.0)
    args = parser.parse_args()

    routes = read_def(args.def_file)
    extracted = read_spef(args.spef)
    routes = {name.replace("\\", ""): value for name, value in routes.items()}

    # wire use by layer
    for use in ("SIGNAL", "CLOCK"):
        totals = dict.fromkeys(LAYERS, 0.0)
        via_totals = dict.fromkeys(VIAS, 0)
        count = 0
        for kind, lengths, vias in routes.values():
            if kind != use:
                continue
            count += 1
            for layer in LAYERS:
                totals[layer] += lengths[layer]
            for via in VIAS:
                via_totals[via] += vias[via]
        whole = sum(totals.values())
        print(f"{use.lower()} nets {count}, wire {whole / 1000:.1f} mm")
        for layer in LAYERS:
            share = totals[layer] / whole if whole else 0.0
            print(f"  {layer:5s} {totals[layer] / 1000:9.1f} mm  {100 * share:5.1f}%")
        print("  vias " + ", ".join(f"{via} {via_totals[via]}" for via in VIAS))

    # per-layer fit on nets that are routed and extracted
    for use in ("SIGNAL", "CLOCK"):
        rows, cap_targets, res_targets = [], [], []
        for name, (kind, lengths, vias) in routes.items():
            if kind != use or name not in extracted:
                continue
            length = sum(lengths.values())
            if length < args.min_length:
                continue
            total, _, resistance = extracted[name]
            rows.append([lengths[layer] for layer in LAYERS] + [vias[via] for via in VIAS])
            cap_targets.append(total)
            res_targets.append(resistance)
        if not rows:
            print(f"no {use.lower()} nets to fit", file=sys.stderr)
            return 1
        cap = fit(rows, cap_targets)
        res = fit(rows, res_targets)
        print(f"{use.lower()} fit on {len(rows)} nets of at least {args.min_length:.0f} um")
        for index, layer in enumerate(LAYERS):
            print(f"  {layer:5s} c {cap[index] * 1e3:8.4f} fF/um  r {res[index] * 1e3:8.3f} mohm/um")
        for index, via in enumerate(VIAS):
            print(f"  {via:5s} c {cap[len(LAYERS) + index] * 1e3:8.4f} fF  r {res[len(LAYERS) + index]:8.3f} ohm")
        lengths_all = numpy.array(rows)[:, :len(LAYERS)].sum(axis=1)
        print(f"  mean over length: c {numpy.sum(cap_targets) / lengths_all.sum() * 1e3:.4f} fF/um,"
              f" r {numpy.sum(res_targets) / lengths_all.sum() * 1e3:.3f} mohm/um")

    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("net use " + " ".join(LAYERS) + " " + " ".join(VIAS) + " cap_pf res_ohm\n")
            for name, (kind, lengths, vias) in routes.items():
                if name not in extracted:
                    continue
                total, _, resistance = extracted[name]
                values = [f"{lengths[layer]:.2f}" for layer in LAYERS] + [str(vias[via]) for via in VIAS]
                handle.write(f"{name} {kind} {' '.join(values)} {total:.6g} {resistance:.6g}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
