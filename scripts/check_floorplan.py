#!/usr/bin/env python3
"""Hold a placed DEF of limmat_cmb to its floorplan and scan targets; exit 1 on any miss."""

import argparse
import os
import re
import subprocess
import sys

UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
GAP_TOLERANCE = 1.0
QUARTER_TURNS = {"W", "E", "FW", "FE"}
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
GRID_LAYERS = {"met1", "met4", "met5"}


def read_settings(path):
    env = dict(os.environ)
    env.setdefault("FLOW_BUILD", "build/flow")
    script = f"source {path}\n" + "".join(
        f'foreach key [lsort [array names {name}]] {{ puts "{name} $key [list ${name}($key)]" }}\n'
        for name in ("views", "floorplan", "pdn", "scan", "groute"))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        group, key, value = line.split(" ", 2)
        value = value[1:-1] if value.startswith("{") else value
        settings.setdefault(group, {})[key] = value
    return settings


def lef_cells(paths):
    sizes, pins, outputs = {}, {}, {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins[name], outputs[name] = {}, set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs[name].add(pin.group(1))
                rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = map(float, rect.groups())
                    pins[name][pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return sizes, pins, outputs


def sections(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    found = {"units": units, "die": die, "text": text}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")] if match else []
    return found


def components(defs):
    units = defs["units"]
    placed = {}
    for statement in defs["COMPONENTS"]:
        words = statement.split()
        name, master = words[1], words[2]
        where = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(where.group(2)) / units, int(where.group(3)) / units, where.group(4)) if where else None
        placed[name] = (master, location)
    return placed


def core_box(defs):
    units = defs["units"]
    boxes = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", defs["text"], re.M):
        x, y, count, step = int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(5))
        boxes.append((x / units, y / units, (x + count * step) / units, y / units))
    height = 2.72
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes) + height), boxes


def turned(size, orient):
    width, height = size
    return (height, width) if orient in QUARTER_TURNS else (width, height)


def place_point(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


class Check:
    def __init__(self):
        self.misses = 0

    def report(self, ok, label, detail):
        print(f"{'pass' if ok else 'MISS'}  {label}: {detail}")
        if not ok:
            self.misses += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--before-place", required=True, help="DEF after the scan swap, before placement and repair")
    parser.add_argument("placed", help="placed DEF")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    floorplan = settings["floorplan"]
    sizes, lef_pins, lef_outputs = lef_cells([settings["views"]["cell_lef"], settings["views"]["macro_lef"]])
    sram_master = os.path.basename(settings["views"]["macro_lef"])[:-4]
    check = Check()

    before = sections(args.before_place)
    placed_defs = sections(args.placed)
    (cx0, cy0, cx1, cy1), rows = core_box(placed_defs)
    core_width, core_height = cx1 - cx0, cy1 - cy0

    # utilization at the floorplan: cells after the scan swap plus SRAMs, over the core
    physical = {floorplan["tap_master"], floorplan["endcap_master"]}
    cell_area = macro_area = 0.0
    for master, _ in components(before).values():
        width, height = sizes[master]
        if master == sram_master:
            macro_area += width * height
        elif master not in physical:
            cell_area += width * height
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(floorplan["utilization"])
    check.report(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{utilization:.4f} ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 SRAM, core {core_width:.1f} x {core_height:.1f} um), target {target} +-{UTILIZATION_TOLERANCE}")
    aspect = core_width / core_height
    target = float(floorplan["aspect"])
    check.report(abs(aspect / target - 1) <= ASPECT_TOLERANCE, "aspect", f"{aspect:.4f}, target {target} +-{ASPECT_TOLERANCE:.0%}")

    # SRAMs: turned, port 0 south of port 1, one row, planned gaps
    placed = components(placed_defs)
    srams = {name: location for name, (master, location) in placed.items() if master == sram_master}
    check.report(len(srams) == 10, "SRAM count", f"{len(srams)}")
    size = sizes[sram_master]
    outline = {}
    for name, (x, y, orient) in srams.items():
        width, height = turned(size, orient)
        outline[name] = (x, y, x + width, y + height)
        ports = {port: [place_point(p, size, orient)[1] for pin, p in lef_pins[sram_master].items()
                        if re.search(rf"{port}(\[\d+\])?$", pin)] for port in "01"}
        south = sum(ports["0"]) / len(ports["0"]) < sum(ports["1"]) / len(ports["1"])
        check.report(orient in QUARTER_TURNS and south, f"orientation {name}", f"{orient}, port 0 {'south' if south else 'north'} of port 1")

    def channel_of(name):
        match = re.match(r"g_channel\\?\[(\d+)\\?\]", name)
        return int(match.group(1)) if match else None

    deskew = sorted((channel_of(n), n) for n in srams if channel_of(n) is not None)
    low = [n for n in srams if "u_sram_low" in n]
    high = [n for n in srams if "u_sram_high" in n]
    bottoms = {round(outline[n][1], 3) for n in srams}
    check.report(len(bottoms) == 1, "SRAM row", f"bottom edges at {sorted(bottoms)} um")
    order = [n for _, n in deskew[:4]] + low + high + [n for _, n in deskew[4:]]
    xs = [outline[n][0] for n in order]
    check.report(xs == sorted(xs) and [c for c, _ in deskew] == list(range(8)), "SRAM order",
                 "channels 0 to 3, low and high output, channels 4 to 7 from west to east")
    least, step, offset = float(floorplan["sram_gap"]), float(floorplan["grid_step"]), float(floorplan["grid_offset"])
    gaps = [outline[right][0] - outline[left][2] for left, right in list(zip(order[:3], order[1:4])) + list(zip(order[-4:-1], order[-3:]))]
    gap = sum(gaps) / len(gaps)
    check.report(min(gaps) >= least and max(gaps) - min(gaps) <= step + GAP_TOLERANCE, "SRAM gaps",
                 f"{min(gaps):.2f} to {max(gaps):.2f} um between channel SRAMs, at least {least} and equal within one {step} um grid step")
    off_grid = [n for n in srams if abs((outline[n][0] + offset) % step) > 0.01 and abs((outline[n][0] + offset) % step - step) > 0.01]
    check.report(not off_grid, "SRAM left edges", f"{offset} um before a line of the {step} um routing grid, {len(off_grid)} elsewhere")
    beside = [outline[low[0]][0] - outline[order[3]][2], outline[order[6]][0] - outline[high[0]][2]]
    block = outline[high[0]][0] - outline[low[0]][2]
    check.report(min(beside) >= least and max(beside) - gap <= step + GAP_TOLERANCE, "output SRAM gaps",
                 f"{beside[0]:.2f} and {beside[1]:.2f} um to the channel SRAMs, {block:.2f} um between the output SRAMs")
    bottom = min(bottoms)
    south_band = bottom - cy0
    check.report(abs(south_band - float(floorplan["south_band"])) < step, "south band", f"{south_band:.2f} um")
    top = bottom + turned(size, srams[order[0]][2])[1]
    residue = (top - offset) % step
    check.report(min(residue, step - residue) < 0.01, "SRAM top edge", f"{top:.3f} um, {offset} um above a multiple of {step} um")

    # keep-outs: no row and no cell within the halo of an SRAM
    halo = float(floorplan["sram_halo"])
    guards = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in outline.values()]
    row_height = 2.72

    def overlaps(a, b):
        return a[0] < b[2] - 1e-6 and a[2] > b[0] + 1e-6 and a[1] < b[3] - 1e-6 and a[3] > b[1] + 1e-6

    bad_rows = sum(1 for x0, y0, x1, _ in rows for g in guards if overlaps((x0, y0, x1, y0 + row_height), g))
    check.report(bad_rows == 0, "keep-out rows", f"{bad_rows} rows inside an SRAM halo of {halo} um")
    intruders = 0
    for name, (master, location) in placed.items():
        if master == sram_master or location is None:
            continue
        width, height = turned(sizes[master], location[2])
        box = (location[0], location[1], location[0] + width, location[1] + height)
        intruders += any(overlaps(box, g) for g in guards)
    check.report(intruders == 0, "keep-out cells", f"{intruders} cells inside an SRAM halo")
    unplaced = sum(1 for _, location in placed.values() if location is None)
    check.report(unplaced == 0, "placement", f"{unplaced} unplaced cells")

    # pins: sides, order and layers
    units = placed_defs["units"]
    die = placed_defs["die"]
    pins = {}
    for statement in placed_defs["PINS"]:
        name = statement.split()[1]
        if re.search(r"\+ (SPECIAL|USE (POWER|GROUND))", statement):
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if where:
            pins[name] = (int(where.group(1)) / units, int(where.group(2)) / units, layer.group(1) if layer else None)

    def side(name):
        x, y, _ = pins[name]
        edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        nearest = min(edges, key=edges.get)
        return nearest if edges[nearest] < 2.0 else "inside"

    west = [n for n in pins if re.match(r"(core_clk|core_rst_n|apb_|scan_)", n)]
    south = [n for n in pins if re.match(r"(tag_)", n)]
    north = [n for n in pins if n.startswith("dec_")]
    check.report(len(pins) == len(west) + len(south) + len(north), "pins placed", f"{len(pins)} pins")
    for names, wanted in ((west, "west"), (south, "south"), (north, "north")):
        wrong = [n for n in names if side(n) != wanted]
        check.report(not wrong, f"{wanted} pins", f"{len(names)} pins, {len(wrong)} elsewhere {wrong[:3]}")
    last_x = die[0] - 1
    for channel, sram in deskew:
        names = [f"tag_valid[{channel}]"] + [f"tag_data[{32 * channel + b}]" for b in range(32)]
        xs = [pins[n][0] for n in names]
        x0, _, x1, _ = outline[sram]
        under = x0 - gap <= min(xs) and max(xs) <= x1 + gap
        check.report(xs == sorted(xs) and min(xs) > last_x and under, f"tagger pins of channel {channel}",
                     f"{min(xs):.1f} to {max(xs):.1f} um under SRAM {x0:.1f} to {x1:.1f} um, in order")
        last_x = max(xs)
    region = (outline[low[0]][0] - gap, outline[high[0]][2] + gap)
    outside = [n for n in north + ["tag_clk", "tag_rst_n"] if not region[0] <= pins[n][0] <= region[1]]
    check.report(not outside, "decoder and tagger clock pins", f"over the output region {region[0]:.1f} to {region[1]:.1f} um, {len(outside)} outside")
    layers = {n: p[2] for n, p in pins.items() if p[2] not in SIGNAL_LAYERS}
    check.report(not layers, "pin layers", f"all on {sorted(SIGNAL_LAYERS)}" if not layers else f"{layers}")

    # routing layers: the grid on met1 rails and met4, met5 straps; signal wires, where routed, up to met4
    segments = re.findall(r"(?:ROUTED|FIXED|NEW) (\S+) \d+ \+ SHAPE (\S+) \( [^)]* \) (\(|\S+)", " ".join(placed_defs["SPECIALNETS"]))
    grid_layers = {layer for layer, shape, end in segments if end == "(" and shape in ("STRIPE", "FOLLOWPIN", "RING")}
    check.report(grid_layers <= GRID_LAYERS and {"met4", "met5"} <= grid_layers, "grid layers", f"{sorted(grid_layers)}")
    wire_layers = {a or b for a, b in re.findall(r"\+ ROUTED (met\d)|NEW (met\d)", " ".join(placed_defs["NETS"]))}
    check.report(wire_layers <= SIGNAL_LAYERS, "signal layers",
                 f"{sorted(wire_layers)}" if wire_layers else "no signal wires yet; pins and settings only")
    for group, key, wanted in (("groute", "signal_layers", "met1-met4"), ("pdn", "vertical_layer", "met4"), ("pdn", "horizontal_layer", "met5")):
        check.report(settings[group][key] == wanted, f"setting {group}({key})", settings[group][key])

    # scan chains: each scan flop's SCD is traced back through buffers, inverters and lockup latches to the flop
    # or port that feeds it, and chains are followed from each scan input to its scan output
    driver, loads, cell_of = {}, {}, {}
    for statement in placed_defs["NETS"]:
        name = statement.split()[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            if inst == "PIN":
                (driver if not pin.startswith("scan_out") and not re.match(r"(dec_|apb_prdata|apb_pready|apb_pslverr)", pin) else loads).setdefault(name, (inst, pin))
                continue
            master = placed[inst][0]
            cell_of[inst] = master
            if pin in lef_outputs.get(master, ()):
                driver[name] = (inst, pin)
            loads.setdefault(name, [])
            if isinstance(loads[name], list):
                loads[name].append((inst, pin))
    inputs_of = {}
    for name, members in loads.items():
        if isinstance(members, list):
            for inst, pin in members:
                if pin not in lef_outputs.get(cell_of[inst], ()):
                    inputs_of.setdefault(inst, {})[pin] = name

    def source(net):
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst is None or inst == "PIN":
                return ("PIN", pin)
            pins = {p: n for p, n in inputs_of.get(inst, {}).items() if p not in ("GATE", "GATE_N", "CLK")}
            if "SCD" in pins or len(pins) != 1:
                return (inst, pin)
            net = next(iter(pins.values()))
        return (None, None)

    scan_flops = [inst for inst, pins in inputs_of.items() if "SCD" in pins]
    feeder = {inst: source(inputs_of[inst]["SCD"]) for inst in scan_flops}
    own = sum(1 for inst, (src, _) in feeder.items() if src == inst)
    if own == len(scan_flops):
        print(f"note  scan chains: not stitched yet ({len(scan_flops)} scan flops hold their own output), balance not judged")
    else:
        after = {src: inst for inst, (src, pin) in feeder.items() if src not in (inst, "PIN")}
        first = {pin: inst for inst, (src, pin) in feeder.items() if src == "PIN"}
        ends = {}
        for name, members in loads.items():
            if isinstance(members, tuple) and members[1].startswith("scan_out"):
                ends[members[1]] = source(name)[0]
        lengths = []
        for k in range(int(settings["scan"]["chains"])):
            inst, length = first.get(f"scan_in[{k}]"), 0
            last = None
            while inst is not None and length <= len(scan_flops):
                length += 1
                last = inst
                inst = after.get(inst)
            closed = last is not None and ends.get(f"scan_out[{k}]") == last
            check.report(closed, f"scan chain {k}", f"{length} flops, {'ends' if closed else 'does not end'} at scan_out[{k}]")
            lengths.append(length)
        spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
        balance = float(settings["scan"]["chain_balance"])
        check.report(spread <= balance, "scan balance", f"{min(lengths)} to {max(lengths)} flops, {spread:.1%} apart, within {balance:.0%}")
        check.report(sum(lengths) == len(scan_flops), "scan coverage", f"{sum(lengths)} of {len(scan_flops)} scan flops on the chains")

    print(f"{check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
