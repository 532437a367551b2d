#!/usr/bin/env python3
"""Budget of the core clock's feed and trunk: writes a netlist of the planned stages with their drawn wires as
distributed RC, for the timer, and tabulates the timer's figures at ss, tt and ff."""
import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = (("ss", "max"), ("tt", "nom"), ("ff", "min"))
INVERTER = "sky130_fd_sc_hd__clkinv_16"
GATE = "sky130_fd_sc_hd__sdlclkp_4"
TAP = "sky130_fd_sc_hd__clkbuf_4"
BUFFER = "sky130_fd_sc_hd__clkbuf_16"
SEGMENT_UM = 25.0
widths = {GATE: 9.2, TAP: 5.52, INVERTER: 11.04}


def settings(path):
    values = {}
    for name, value in re.findall(r"^set cts\((\w+)\) (.+)$", Path(path).read_text(), re.M):
        values[name] = value.strip().strip("{}")
    return values


def positions(def_path):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    gates = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", text, re.M):
        if master != GATE:
            continue
        match = re.match(r"g_channel\\?\[(\d+)\\?\]\.u_channel\.u_gate\.", name)
        region = match.group(1) if match else ("merge" if name.startswith("u_merge.u_gate.") else None)
        if region is None:
            sys.exit(f"trunk budget: clock gate {name} has no region")
        gates[region] = float(x) / units + widths[GATE] / 2
    pin = re.search(r"- core_clk \+ NET core_clk.*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.S)
    if len(gates) != 9 or not pin:
        sys.exit(f"trunk budget: found {len(gates)} gates and {'a' if pin else 'no'} core_clk pin in {def_path}")
    return gates, float(pin.group(1)) / units


def plan(config, gates, pin_x):
    """Stages as (net, driver name, copies, driver x, loads), loads as (instance, master, pin, x)."""
    middle = gates["merge"]
    west = sorted(gates[str(i)] for i in range(4))
    east = sorted(gates[str(i)] for i in range(4, 8))
    port_x = pin_x + float(config["port_reach"])
    split_x = port_x + float(config["feed_reach"])
    feed_copies = int(config["feed_parallel"])
    root_copies = int(config["root_parallel"])
    line_copies = int(config["line_parallel"])
    offset = float(config["line_offset"])
    stages = []

    def copies(name, master, count, x, pin):
        return [(name if k == 0 else f"{name}_copy{k}", master, pin, x) for k in range(count)]

    stages.append(("clock_feed_0_out", "clock_feed_0", int(config.get("pin_parallel", 1)), port_x, copies("clock_feed_1", INVERTER, feed_copies, split_x, "A")))
    root_reach = float(config["tap_offset"]) + widths[GATE] + float(config["root_offset"])
    root_loads = copies("clock_trunk_west_1", INVERTER, root_copies, middle - root_reach, "A")
    root_loads += copies("clock_trunk_east_1", INVERTER, root_copies, middle + root_reach, "A")
    root_loads += [("gate_merge", GATE, "CLK", middle), ("tap_merge", TAP, "A", middle + float(config["tap_offset"]))]
    stages.append(("clock_feed_1_out", "clock_feed_1", feed_copies, split_x, root_loads))
    for side, xs, sign in (("west", west, 1), ("east", east, -1)):
        inner = xs[-1] if side == "west" else xs[0]
        line_x = inner + sign * offset
        stages.append((f"clock_trunk_{side}_1_out", f"clock_trunk_{side}_1", root_copies, middle - sign * root_reach,
                       copies(f"clock_trunk_{side}_2", INVERTER, line_copies, line_x, "A")))
        loads = []
        for x in xs:
            region = [r for r, gx in gates.items() if gx == x][0]
            loads += [(f"gate_{region}", GATE, "CLK", x), (f"tap_{region}", TAP, "A", x + float(config["tap_offset"]))]
        stages.append((f"clock_trunk_{side}_2_out", f"clock_trunk_{side}_2", line_copies, line_x, loads))
    return stages, port_x


def write_netlist(stages, path):
    lines = ["module trunk_budget (core_clk);", "  input core_clk;"]
    nets = [s[0] for s in stages]
    lines += [f"  wire {n};" for n in nets]
    drivers = {}
    for net, driver, count, x, loads in stages:
        drivers[driver] = (count, None)
    inputs = {"clock_feed_0": "core_clk"}
    for net, driver, count, x, loads in stages:
        for instance, master, pin, lx in loads:
            base = re.sub(r"_copy\d+$", "", instance)
            if master in (INVERTER, BUFFER):
                inputs[base] = net
    written = set()
    buffers = {instance for s in stages for instance, master, pin, lx in s[4] if master == BUFFER}
    for net, driver, count, x, loads in stages:
        for k in range(count):
            name = driver if k == 0 else f"{driver}_copy{k}"
            if driver in buffers:
                lines.append(f"  {BUFFER} {name} (.A({inputs[driver]}), .X({net}));")
            else:
                lines.append(f"  {INVERTER} {name} (.A({inputs[driver]}), .Y({net}));")
            written.add(name)
        for instance, master, pin, lx in loads:
            if master == GATE:
                lines.append(f"  {GATE} {instance} (.CLK({net}), .GATE(1'b1), .SCE(1'b0), .GCLK());")
            elif master == TAP:
                lines.append(f"  {TAP} {instance} (.A({net}), .X());")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_spef(stages, port_x, pin_x, rc, stub_ohm, path):
    ohm_um, ff_um = rc
    buffers = {instance for s in stages for instance, master, pin, lx in s[4] if master == BUFFER}
    out = ['*SPEF "IEEE 1481-1998"', '*DESIGN "trunk_budget"', '*DATE "-"', '*VENDOR "-"', '*PROGRAM "trunk_budget.py"',
           '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
           "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS", "core_clk I", ""]
    port_net = ("core_clk", None, 0, pin_x, [(f"clock_feed_0{'' if k == 0 else f'_copy{k}'}", INVERTER, "A", port_x)
                                            for k in range(stages[0][2])])
    for net, driver, count, x, loads in [port_net] + stages:
        output = "X" if driver in buffers else "Y"
        pins = ([("core_clk", None, "P", pin_x)] if net == "core_clk" else
                [(driver if k == 0 else f"{driver}_copy{k}", INVERTER, output, x) for k in range(count)]) + list(loads)
        xs = [p[3] for p in pins]
        x0, x1 = min(xs), max(xs)
        steps = max(1, int(round((x1 - x0) / SEGMENT_UM)))
        nodes = [x0 + (x1 - x0) * k / steps for k in range(steps + 1)]
        caps = [0.0] * len(nodes)
        res = []
        for k in range(steps):
            length = nodes[k + 1] - nodes[k]
            caps[k] += length * ff_um / 2000.0
            caps[k + 1] += length * ff_um / 2000.0
            res.append((f"{net}:{k + 1}", f"{net}:{k + 2}", length * ohm_um))
        conn = []
        for instance, master, pin, px in pins:
            node = min(range(len(nodes)), key=lambda k: abs(nodes[k] - px))
            terminal = instance if pin == "P" else f"{instance}:{pin}"
            direction = "I" if pin == "P" else ("O" if pin in ("Y", "X") else "I")
            conn.append(f"*{'P' if pin == 'P' else 'I'} {terminal} {direction}")
            res.append((terminal, f"{net}:{node + 1}", stub_ohm + abs(nodes[node] - px) * ohm_um))
        out += [f"*D_NET {net} {sum(caps):.6f}", "*CONN"] + conn + ["*CAP"]
        out += [f"{k + 1} {net}:{k + 1} {c:.6f}" for k, c in enumerate(caps)]
        out += ["*RES"] + [f"{k + 1} {a} {b} {r:.4f}" for k, (a, b, r) in enumerate(res)] + ["*END", ""]
    Path(path).write_text("\n".join(out) + "\n")


def build(args):
    config = settings(args.settings)
    gates, pin_x = positions(args.def_file)
    stages, port_x = plan(config, gates, pin_x)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_netlist(stages, out / "trunk_budget.v")
    fields = config["budget_rc"].split()
    table = {fields[i]: (float(fields[i + 1]), float(fields[i + 2])) for i in range(0, len(fields), 3)}
    for corner, kind in CORNERS:
        write_spef(stages, port_x, pin_x, table[kind], float(config["budget_stub_ohm"]), out / f"trunk_budget_{kind}.spef")
    summary = {"stages": [{"net": s[0], "driver": s[1], "copies": s[2], "x_um": round(s[3], 1),
                           "length_um": round(max([s[3]] + [l[3] for l in s[4]]) - min([s[3]] + [l[3] for l in s[4]]), 1),
                           "loads": len(s[4])} for s in stages],
               "gates": {k: round(v, 1) for k, v in gates.items()}}
    (out / "trunk_budget_plan.json").write_text(json.dumps(summary, indent=1) + "\n")


def table(args):
    out = Path(args.out)
    plan_data = json.loads((out / "trunk_budget_plan.json").read_text())
    corners = {}
    for corner, kind in CORNERS:
        path = out / f"trunk_budget_{corner}.tsv"
        if not path.exists():
            sys.exit(f"trunk budget: {path} is missing")
        rows = [line.split("\t") for line in path.read_text().splitlines()[1:] if line.strip()]
        corners[corner] = {r[0]: r[1:] for r in rows}
    lines = ["stage                      length  drivers  loads  load pF  " +
             "  ".join(f"{c} delay  {c} edge" for c, _ in CORNERS)]
    for stage in plan_data["stages"]:
        cells = []
        for corner, _ in CORNERS:
            row = corners[corner].get(stage["net"])
            if row is None:
                sys.exit(f"trunk budget: no {corner} figures for {stage['net']}")
            cells.append(f"{float(row[1]):8.3f}  {float(row[2]):7.3f}")
        load = float(corners["ss"][stage["net"]][0])
        lines.append(f"{stage['net']:<26} {stage['length_um']:6.0f}  {stage['copies']:7d}  {stage['loads']:5d}  {load:7.3f}  " + "  ".join(cells))
    lines.append("")
    lines.append("arrival at the gates' CLK pins (ns, from the clock port's edge, board driver included)")
    lines.append("gate       " + "  ".join(f"{c:>6}" for c, _ in CORNERS))
    for region in [str(i) for i in range(8)] + ["merge"]:
        values = []
        for corner, _ in CORNERS:
            row = corners[corner].get(f"gate_{region}")
            if row is None:
                sys.exit(f"trunk budget: no {corner} arrival at gate_{region}")
            values.append(f"{float(row[1]):6.3f}")
        lines.append(f"{region:<10} " + "  ".join(values))
    text = "\n".join(lines) + "\n"
    (out / "trunk_budget.txt").write_text(text)
    print(text, end="")


def read_figures(path):
    if not path.exists():
        sys.exit(f"trunk budget: {path} is missing")
    rows = [line.split("\t") for line in path.read_text().splitlines()[1:] if line.strip()]
    try:
        return {r[0]: [float(value) for value in r[1:]] for r in rows}
    except ValueError:
        sys.exit(f"trunk budget: {path} has a field that is no number")


def compare(args):
    out = Path(args.out)
    measured_folder = Path(args.measured)
    budget = {corner: read_figures(out / f"trunk_budget_{corner}.tsv") for corner, _ in CORNERS}
    measured = {corner: read_figures(measured_folder / f"trunk_stages_{corner}.tsv") for corner, _ in CORNERS}
    stages = [name for name in budget["ss"] if not name.startswith("gate_")]
    missing = [name for name in stages if name not in measured["ss"]]
    if missing:
        sys.exit(f"trunk budget: the layout has no net {', '.join(missing)}")
    lines = ["each cell: budget / routed; loads in pF, delays and edges in ns",
             "stage                      load ss        " + "  ".join(f"{c} delay      {c} edge     " for c, _ in CORNERS)]
    for name in stages:
        cells = [f"{budget['ss'][name][0]:.3f}/{measured['ss'][name][0]:.3f}"]
        for corner, _ in CORNERS:
            cells.append(f"{budget[corner][name][1]:.3f}/{measured[corner][name][1]:.3f}")
            cells.append(f"{budget[corner][name][2]:.3f}/{measured[corner][name][2]:.3f}")
        lines.append(f"{name:<26} " + "  ".join(f"{cell:<13}" for cell in cells))
    extra = sorted(name for name in measured["ss"] if name not in budget["ss"])
    if extra:
        lines.append("nets of the layout's trunk outside the budget: " + ", ".join(extra))
    lines += ["", "arrival at the gates' CLK pins, budget / routed (ns)", "gate       " + "  ".join(f"{c:<13}" for c, _ in CORNERS)]
    for region in [str(i) for i in range(8)] + ["merge"]:
        key = f"gate_{region}"
        if key not in measured["ss"]:
            sys.exit(f"trunk budget: the layout gives no arrival at {key}")
        lines.append(f"{region:<10} " + "  ".join(f"{budget[c][key][1]:.3f}/{measured[c][key][1]:.3f}".ljust(13) for c, _ in CORNERS))
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["build", "table", "compare"])
parser.add_argument("--measured")
parser.add_argument("--report")
parser.add_argument("--def-file")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--out", required=True)
args = parser.parse_args()
{"build": build, "table": table, "compare": compare}[args.step](args)
