import argparse
import json
import math
import os
import re
import sys
import tomllib

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")
CLOCKS = ("core_clk", "tag_clk", "apb_pclk")


class Missing(Exception):
    pass


def gate_cells(channels):
    cells = {f"channel_{i}": f"g_channel[{i}].u_channel.u_gate.u_cell" for i in range(channels)}
    cells["merge"] = "u_merge.u_gate.u_cell"
    return cells


def read_log(path):
    if not os.path.exists(path):
        raise Missing(f"no simulation log {path}")
    result = {"enable": {}, "clock": {}}
    with open(path) as handle:
        lines = [line.rstrip() for line in handle if line.startswith("POWER")]
    for line in lines:
        if match := re.match(r"POWER window (\S+) to (\S+) ns, (\d+) core cycles$", line):
            result["window_ns"] = (float(match.group(1)), float(match.group(2)))
            result["core_cycles"] = int(match.group(3))
        elif match := re.match(r"POWER gate (\w+) enable (\S+) clock (\S+)$", line):
            result["enable"][match.group(1)] = float(match.group(2))
            result["clock"][match.group(1)] = float(match.group(3))
        elif match := re.match(r"POWER link (\d+) beats, (\d+) symbols, (\d+) events in the window", line):
            result["symbols"] = int(match.group(2))
            result["events"] = int(match.group(3))
        elif match := re.match(r"POWER simulation (\d+) s, exit (\d+)$", line):
            result["sim_seconds"] = int(match.group(1))
            result["exit"] = int(match.group(2))
    if "POWER PASS" not in lines:
        raise Missing(f"{path} does not end in POWER PASS")
    for key in ("window_ns", "core_cycles", "symbols", "events", "sim_seconds"):
        if key not in result:
            raise Missing(f"{path} gives no {key}")
    return result


def dump_shares(path, cells):
    """Share of core clock edges that pass each gate, from the toggle counts of its CLK and GCLK pins."""
    if not os.path.exists(path):
        raise Missing(f"no activity file {path}")
    with open(path) as handle:
        text = handle.read()
    shares = {}
    for name, cell in cells.items():
        escaped = re.escape(re.sub(r"([^A-Za-z0-9_])", r"\\\1", cell))
        match = re.search(r"\(INSTANCE " + escaped + r"\n\(NET\n(.*?)\n\)\n\)", text, re.S)
        if not match:
            raise Missing(f"{path} holds no pins of {cell}")
        toggles = dict(re.findall(r"\((\w+) [^\n]*?\(TC (\d+)\)", match.group(1)))
        if "GCLK" not in toggles or "CLK" not in toggles or int(toggles["CLK"]) == 0:
            raise Missing(f"{path} gives no clock toggles of {cell}")
        shares[name] = int(toggles["GCLK"]) / int(toggles["CLK"])
    return shares


def read_power(reports, case):
    power_path = os.path.join(reports, f"{case}.power.json")
    figures_path = os.path.join(reports, f"{case}.figures.json")
    for path in (power_path, figures_path):
        if not os.path.exists(path):
            raise Missing(f"no power report {path}")
    with open(power_path) as handle:
        power = json.load(handle)
    with open(figures_path) as handle:
        figures = json.load(handle)
    result = {}
    for group in GROUPS:
        value = power.get(group, {}).get("total")
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            raise Missing(f"{power_path} gives no total for {group}")
        result[group] = 1000.0 * value
    if result["Total"] <= 0:
        raise Missing(f"{power_path} gives no power")
    for key in ("srams", "sram_master", "annotated_share", "pins"):
        if key not in figures:
            raise Missing(f"{figures_path} gives no {key}")
    for clock in CLOCKS:
        for part, count in (("tree", f"{clock}_tree_cells"), ("registers", f"{clock}_registers")):
            path = os.path.join(reports, f"{case}.{part}_{clock}.json")
            if not os.path.exists(path):
                raise Missing(f"no power report {path}")
            with open(path) as handle:
                cells = json.load(handle)
            if len(cells) != figures.get(count):
                raise Missing(f"{path} does not list every cell of the {clock} {part}")
            result[f"{clock}_{part}"] = 1000.0 * sum(cell["total"] for cell in cells)
    return result, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of the simulation logs and activity files")
    parser.add_argument("--reports", required=True, help="folder of the power reports, where the table goes")
    parser.add_argument("--workloads", required=True)
    parser.add_argument("--channels", type=int, default=8)
    parser.add_argument("--limits", required=True, help="sign-off limits with the SRAMs' stated power")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=0.002,
                        help="largest gap between the bench's and the dump's gate shares")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    cells = gate_cells(args.channels)
    rows = {}
    problems = []
    for workload in args.workloads.split():
        for case, gates in ((workload, "working"), (f"{workload}_open", "open")):
            try:
                log = read_log(os.path.join(args.run, f"{case}.log"))
                power, figures = read_power(args.reports, case)
                dump = dump_shares(os.path.join(args.run, f"{case}.pins.saif"), cells)
            except Missing as problem:
                problems.append(str(problem))
                continue
            if set(log["clock"]) != set(cells):
                problems.append(f"{case}: the bench reports the gates {sorted(log['clock'])}")
                continue
            for name in cells:
                if abs(dump[name] - log["clock"][name]) > args.tolerance:
                    problems.append(f"{case}: gate {name} open {log['clock'][name]:.4f} in the bench, "
                                    f"{dump[name]:.4f} in the dump")
            if gates == "open" and min(log["clock"].values()) < 1.0 - args.tolerance:
                problems.append(f"{case}: a gate held open passed fewer than every clock edge")
            if figures["sram_master"] not in stated:
                problems.append(f"{args.limits} states no power for {figures['sram_master']}")
                continue
            sram_stated = stated[figures["sram_master"]] * figures["srams"]
            window = (log["window_ns"][1] - log["window_ns"][0]) / 1000.0
            rows[case] = {
                "workload": workload,
                "gates": gates,
                "total_mw": power["Total"],
                "clock_mw": power["Clock"],
                "sequential_mw": power["Sequential"],
                "combinational_mw": power["Combinational"],
                "sram_liberty_mw": power["Macro"],
                "srams": figures["srams"],
                "sram_stated_mw": sram_stated,
                "total_with_stated_mw": power["Total"] + sram_stated,
                "by_clock_mw": {key: power[key] for key in power if key.endswith(("_tree", "_registers"))},
                "gate_open": log["clock"],
                "gate_enable": log["enable"],
                "gate_open_dump": dump,
                "events_per_kcycle": 1000.0 * log["events"] / log["core_cycles"],
                "symbols": log["symbols"],
                "core_cycles": log["core_cycles"],
                "window_us": window,
                "annotated_share": figures["annotated_share"],
                "database": figures.get("database", ""),
                "spef": figures.get("spef", ""),
                "sim_seconds": log["sim_seconds"],
            }
    if problems:
        for problem in problems:
            print(f"power table: {problem}")
        return 1

    savings = {}
    for workload in args.workloads.split():
        working, held = rows[workload], rows[f"{workload}_open"]
        savings[workload] = {
            key: held[key] - working[key]
            for key in ("total_mw", "clock_mw", "sequential_mw", "combinational_mw", "sram_liberty_mw")
        }
        savings[workload]["share_of_open"] = savings[workload]["total_mw"] / held["total_mw"]

    names = list(cells)
    first = rows[args.workloads.split()[0]]
    lines = [f"Power at {args.corner}, {first['window_us']:.1f} us window of {first['core_cycles']} core cycles",
             "",
             f"{'workload':10} {'gates':8} {'total':>8} {'clock':>8} {'seq':>8} {'comb':>8} {'SRAMs':>8} "
             f"{'+stated':>8} {'ev/kcyc':>8} {'channel gates open':>20} {'merge':>6} {'sim s':>6}"]
    for case, row in rows.items():
        channel = [row["gate_open"][name] for name in names if name != "merge"]
        lines.append(f"{row['workload']:10} {row['gates']:8} {row['total_mw']:8.2f} {row['clock_mw']:8.2f} "
                     f"{row['sequential_mw']:8.2f} {row['combinational_mw']:8.2f} {row['sram_liberty_mw']:8.2f} "
                     f"{row['total_with_stated_mw']:8.2f} {row['events_per_kcycle']:8.0f} "
                     f"{min(channel):9.3f} to {max(channel):6.3f} {row['gate_open']['merge']:6.3f} "
                     f"{row['sim_seconds']:6d}")
    lines += ["", "Saving of the working gates against the gates held open, mW",
              "", f"{'workload':10} {'total':>8} {'clock':>8} {'seq':>8} {'comb':>8} {'SRAMs':>8} {'share':>7}"]
    for workload, saving in savings.items():
        lines.append(f"{workload:10} {saving['total_mw']:8.2f} {saving['clock_mw']:8.2f} "
                     f"{saving['sequential_mw']:8.2f} {saving['combinational_mw']:8.2f} "
                     f"{saving['sram_liberty_mw']:8.2f} {100 * saving['share_of_open']:6.1f}%")
    lines += ["", "Share of core cycles with each gate's enable high", "",
              f"{'workload':10} " + " ".join(f"{name.replace('channel_', 'ch'):>6}" for name in names)]
    for workload in args.workloads.split():
        row = rows[workload]
        lines.append(f"{workload:10} " + " ".join(f"{row['gate_enable'][name]:6.3f}" for name in names))
    lines += ["", "Power by clock, mW: each clock's tree from its port, its registers, and the rest (logic, SRAMs)", "",
              f"{'workload':10} {'gates':8} {'core tree':>10} {'core regs':>10} {'tag tree':>10} {'tag regs':>10} "
              f"{'APB':>8} {'rest':>8}"]
    for case, row in rows.items():
        parts = row["by_clock_mw"]
        apb = parts["apb_pclk_tree"] + parts["apb_pclk_registers"]
        rest = row["total_mw"] - sum(parts.values())
        lines.append(f"{row['workload']:10} {row['gates']:8} {parts['core_clk_tree']:10.2f} "
                     f"{parts['core_clk_registers']:10.2f} {parts['tag_clk_tree']:10.2f} "
                     f"{parts['tag_clk_registers']:10.2f} {apb:8.2f} {rest:8.2f}")
    lines += ["", "SRAMs is Liberty's clock-pin energy and leakage of the SRAMs. +stated adds the stated "
              f"{first['sram_stated_mw'] / first['srams']:.1f} mW for each of the {first['srams']} SRAMs."]
    text = "\n".join(lines) + "\n"

    with open(os.path.join(args.reports, "power.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.reports, "power.json"), "w") as handle:
        json.dump({"corner": args.corner, "cases": rows, "savings": savings}, handle, indent=2)
        handle.write("\n")
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
