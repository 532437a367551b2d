"""Per-layer wire resistance and capacitance fitted to a routed layout's extraction.

Reads the routed DEF (wire length on each layer and via count of every net) and a SPEF of the same layout, fits
the extracted capacitance and resistance of each net as a sum over its layers by least squares, and prints the
layer values in the units of set_layer_rc (kohm/um, pF/um) with the fit's error, for signal and clock nets apart.
"""
import argparse
import collections
import json
import re
import sys

import numpy as np

LAYERS = ["met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]
VIA_PREFIXES = ["L1M1", "M1M2", "M2M3", "M3M4", "M4M5"]
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)((?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)\s*(\w+)?")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")


def read_def(path):
    nets = {}
    units = 1000.0
    with open(path) as handle:
        in_nets = False
        text = []
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                parse_net(" ".join(text), nets, units)
                text = []
    if not nets:
        sys.exit(f"fit_wire_rc: no routed nets in {path}")
    return nets


def parse_net(text, nets, units):
    name = text.split()[1]
    lengths = collections.Counter()
    vias = collections.Counter()
    for match in SEGMENT.finditer(text):
        layer, points, via = match.group(1), match.group(3), match.group(4)
        previous = None
        for x, y in POINT.findall(points):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
            previous = (x, y)
        if via:
            vias[via] += 1
    pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]))
    nets[name] = (lengths, vias, "USE CLOCK" in text, pins)


def read_spef(path):
    names = {}
    totals = {}
    resistance = {}
    with open(path) as handle:
        section = None
        net = None
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip() and line[1].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                totals[net] = float(total)
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    if not totals:
        sys.exit(f"fit_wire_rc: no nets in {path}")
    return totals, resistance


def fit(rows, targets, columns):
    matrix = np.array(rows)
    vector = np.array(targets)
    keep = [index for index in range(len(columns)) if matrix[:, index].sum() > 0]
    solution, *_ = np.linalg.lstsq(matrix[:, keep], vector, rcond=None)
    predicted = matrix[:, keep] @ solution
    error = np.sqrt(np.mean((predicted - vector) ** 2)) / max(np.mean(vector), 1e-12)
    values = dict.fromkeys(columns, None)
    for index, value in zip(keep, solution):
        values[columns[index]] = float(value)
    return values, float(error)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--json")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--max-pins", type=int, default=2)
    args = parser.parse_args()

    nets = read_def(args.def_file)
    totals, resistance = read_spef(args.spef_file)
    result = {}
    for kind in ("signal", "clock"):
        cap_rows, cap_targets, res_rows, res_targets = [], [], [], []
        used = collections.Counter()
        for name, (lengths, vias, clock, pins) in nets.items():
            if clock != (kind == "clock") or name not in totals:
                continue
            length = sum(lengths[layer] for layer in LAYERS)
            if length < args.min_length or pins > args.max_pins:
                continue
            for layer in LAYERS:
                used[layer] += lengths[layer]
            cut_counts = [sum(count for via, count in vias.items() if via.startswith(prefix)) for prefix in VIA_PREFIXES]
            cap_rows.append([lengths[layer] for layer in LAYERS] + [pins])
            cap_targets.append(totals[name])
            res_rows.append([lengths[layer] for layer in LAYERS] + cut_counts)
            res_targets.append(resistance[name] / 1000.0)
        if len(cap_rows) < 10:
            sys.exit(f"fit_wire_rc: only {len(cap_rows)} {kind} nets to fit")
        capacitance, cap_error = fit(cap_rows, cap_targets, LAYERS + ["pin"])
        res, res_error = fit(res_rows, res_targets, LAYERS + CUTS)
        total = sum(used.values())
        share = {layer: used[layer] / total for layer in LAYERS}
        mean_c = sum(share[layer] * (capacitance[layer] or 0.0) for layer in LAYERS)
        mean_r = sum(share[layer] * (res[layer] or 0.0) for layer in LAYERS)
        result[kind] = {"nets": len(cap_rows), "capacitance_pf_per_um": capacitance, "resistance_kohm_per_um": res,
                        "capacitance_error": cap_error, "resistance_error": res_error, "layer_share": share,
                        "mean_capacitance_pf_per_um": mean_c, "mean_resistance_kohm_per_um": mean_r}
        print(f"{kind}: {len(cap_rows)} nets, fit error C {cap_error:.1%} R {res_error:.1%}")
        for layer in LAYERS:
            c = capacitance[layer]
            r = res[layer]
            print(f"  {layer}  share {share[layer]:6.1%}  C {c if c is None else f'{c:.4e}'} pF/um  R {r if r is None else f'{r:.4e}'} kohm/um")
        print(f"  per pin C {capacitance['pin']}  per cut R " + " ".join(f"{cut} {res[cut]}" for cut in CUTS))
        print(f"  weighted  C {mean_c:.4e} pF/um  R {mean_r:.4e} kohm/um")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)


if __name__ == "__main__":
    main()
