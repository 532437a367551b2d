#!/usr/bin/env python3
import argparse
import json
import os
import sys

CORNERS = ("slow", "typical", "fast")
CLOCKS = ("core_clk", "tag_clk", "apb_pclk")
REGIONS = tuple(f"channel_{i}" for i in range(8)) + ("merge",)
MODES = ("func", "shift")
TARGETS = ("core_insertion", "core_skew", "tag_insertion", "tag_skew", "gated_share", "gate_enable_slack")
STATS = ("registers", "min", "max", "mean", "skew")


class ReportError(Exception):
    pass


def number(text, where, words=()):
    if text in words:
        return text
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is no number") from None


def stats(fields, where):
    registers = int(number(fields[0], where))
    values = [number(field, where, ("none",)) for field in fields[1:]]
    if (registers == 0) != all(value == "none" for value in values):
        raise ReportError(f"{where}: {registers} registers with figures {' '.join(fields[1:])}")
    return dict(zip(STATS, [registers] + values))


# each line is a record of a known kind with a fixed number of fields; anything else stops the report
SHAPES = {
    "corner": 2, "database": 1, "parasitics": 1, "limit": 3, "plan": 3, "clock": 6, "gate": 8,
    "tap": 6, "flops": 5, "load": 3, "enable": 8, "fault": 1,
}


def read_corner(path, corner):
    if not os.path.isfile(path):
        raise ReportError(f"corner {corner} has no figures: {path} is missing, so its session did not finish")
    figures = {"limits": {}, "clocks": {}, "gates": {}, "taps": {}, "loads": [], "enables": {}, "faults": []}
    with open(path) as source:
        for number_of_line, line in enumerate(source, 1):
            where = f"{path}, line {number_of_line}"
            fields = line.rstrip("\n").split("\t")
            kind, fields = fields[0], fields[1:]
            if kind not in SHAPES or len(fields) != SHAPES[kind]:
                raise ReportError(f"{where}: unparsed line '{line.rstrip()}'")
            if kind == "corner":
                if fields[0] != corner:
                    raise ReportError(f"{where}: figures of corner {fields[0]} where {corner} is expected")
                figures["condition"] = fields[1]
            elif kind in ("database", "parasitics"):
                figures[kind] = fields[0]
            elif kind == "limit":
                figures["limits"][fields[0]] = {"limit": number(fields[1], where), "sense": fields[2]}
            elif kind == "plan":
                figures["plan"] = {"clock": fields[0], "low": number(fields[1], where), "high": number(fields[2], where)}
            elif kind == "clock":
                figures["clocks"][fields[0]] = stats(fields[1:], where)
            elif kind == "gate":
                figures["gates"][fields[0]] = {"gate": fields[1], "clk": number(fields[2], where, ("none",)),
                                               **stats(fields[3:], where)}
            elif kind == "tap":
                figures["taps"][fields[0]] = stats(fields[1:], where)
            elif kind == "flops":
                registers, gated, ungated, stray = (int(number(field, where)) for field in fields[1:])
                figures["flops"] = {"clock": fields[0], "registers": registers, "gated": gated,
                                    "ungated": ungated, "elsewhere": stray}
            elif kind == "load":
                figures["loads"].append({"clock": fields[0], "pin": fields[1], "count": int(number(fields[2], where))})
            elif kind == "enable":
                region, gate, mode = fields[:3]
                if mode not in MODES:
                    raise ReportError(f"{where}: unknown mode {mode}")
                figures["enables"][(region, mode)] = {
                    "gate": gate,
                    "setup_slack": number(fields[3], where, ("untimed",)),
                    "hold_slack": number(fields[4], where, ("untimed",)),
                    "gate_clk": number(fields[5], where, ("none",)),
                    "launch": fields[6],
                    "launch_clk": number(fields[7], where, ("untimed", "port", "none")),
                }
            elif kind == "fault":
                figures["faults"].append(fields[0])
    for key in ("condition", "database", "parasitics", "plan", "flops"):
        if key not in figures:
            raise ReportError(f"{path}: no {key} line")
    for key in TARGETS:
        if key not in figures["limits"]:
            raise ReportError(f"{path}: no limit for {key}")
    for clock in CLOCKS:
        if clock not in figures["clocks"]:
            raise ReportError(f"{path}: no figures for clock {clock}")
    return figures


def short(condition):
    return condition.split("_")[0]


def text(value, digits=3):
    return value if isinstance(value, str) else f"{value:.{digits}f}"


def table(header, rows, align):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if side == "l" else str(cell).rjust(width)
                 for cell, width, side in zip(row, widths, align)]
        lines.append("  ".join(cells).rstrip())
    return lines


def stats_row(values):
    return [values["registers"]] + [text(values[key]) for key in ("min", "max", "mean", "skew")]


def regional(figures, region):
    gate = figures["gates"].get(region)
    tap = figures["taps"].get(region, "none")
    if gate is None:
        return {"gate": "missing", "gate_clk": "missing", "gated": "missing", "tap": tap}
    return {"gate": gate["gate"], "gate_clk": gate["clk"], "gated": {key: gate[key] for key in STATS}, "tap": tap}


def main():
    parser = argparse.ArgumentParser(description="merge the clock report's corner figures")
    parser.add_argument("--database", required=True, help="the layout database that every corner timed")
    parser.add_argument("folder", help="folder of the corners' figures and of the report")
    args = parser.parse_args()

    corners = {corner: read_corner(os.path.join(args.folder, f"clock_{corner}.tsv"), corner) for corner in CORNERS}
    for corner, figures in corners.items():
        if figures["database"] != os.path.basename(args.database):
            raise ReportError(f"corner {corner} timed {figures['database']}, not {os.path.basename(args.database)}")
    slow = corners["slow"]
    labels = {corner: short(figures["condition"]) for corner, figures in corners.items()}

    # a fault of the layout is found at every corner, and is listed once with the corners that found it
    found = {}
    for corner, figures in corners.items():
        for fault in figures["faults"]:
            found.setdefault(fault, []).append(labels[corner])

    # gate enables, with a missing gate or mode as a row of its own
    enables = []
    for region in REGIONS:
        for mode in MODES:
            for corner, figures in corners.items():
                row = figures["enables"].get((region, mode))
                if row is None:
                    row = {"gate": "missing", "setup_slack": "missing", "hold_slack": "missing",
                           "gate_clk": "missing", "launch": "missing", "launch_clk": "missing"}
                    found.setdefault(f"no enable figures for region {region} in mode {mode}", []).append(labels[corner])
                enables.append({"region": region, "mode": mode, "corner": figures["condition"], **row})
    faults = [f"{', '.join(where)}: {fault}" for fault, where in found.items()]

    # targets, all at the slow corner but the gate enables, which take the worst of every corner and mode
    targets = {}
    for key, clock, figure in (("core_insertion", "core_clk", "max"), ("core_skew", "core_clk", "skew"),
                               ("tag_insertion", "tag_clk", "max"), ("tag_skew", "tag_clk", "skew")):
        targets[key] = {"value": slow["clocks"][clock][figure], "corner": slow["condition"]}
    flops = slow["flops"]
    share = round(flops["gated"] / flops["registers"], 4) if flops["registers"] else "none"
    targets["gated_share"] = {"value": share, "corner": slow["condition"]}
    slacks = [(row[check], row, check) for row in enables for check in ("setup_slack", "hold_slack")]
    unproven = [entry for entry in slacks if isinstance(entry[0], str)]
    value, row, check = unproven[0] if unproven else min(slacks, key=lambda entry: entry[0])
    targets["gate_enable_slack"] = {"value": value, "checks_without_slack": len(unproven),
                                    "where": f"{row['region']} {check.split('_')[0]} {row['mode']} {row['corner']}"}
    misses = 0
    for key, target in targets.items():
        limit = slow["limits"][key]
        value = target["value"]
        if isinstance(value, str):
            met = False
        elif limit["sense"] == "at most":
            met = value <= limit["limit"]
        else:
            met = value >= limit["limit"]
        target.update(limit=limit["limit"], sense=limit["sense"], result="pass" if met else "miss")
        misses += not met

    # text report
    lines = [f"Clock report of {slow['database']}", ""]
    lines += table(["corner", "cell library", "parasitics"],
                   [[labels[corner], figures["condition"], figures["parasitics"]] for corner, figures in corners.items()],
                   "lll")
    lines += ["", "Each latency is the late arrival of the rising clock edge at a clock pin, without the variation "
              "derates but in the enable table, and each slack the worst path's with them, in ns. The regional gates, "
              "taps and targets are taken at "
              f"{slow['condition']} in the functional mode, the gate enable slack at every corner in both modes.", ""]

    lines.append(f"Regional gates ({labels['slow']})")
    rows = []
    for region in REGIONS:
        gate = slow["gates"].get(region)
        if gate is None:
            rows.append([region, "missing", "missing", 0, "none", "none", "none", "none"])
        else:
            rows.append([region, gate["gate"], text(gate["clk"])] + stats_row(gate))
    lines += table(["region", "gate", "CLK", "registers", "min", "max", "mean", "skew"], rows, "llrrrrrr") + [""]

    lines.append(f"Ungated taps, by the nearest regional gate ({labels['slow']})")
    lines += table(["region", "registers", "min", "max", "mean", "skew"],
                   [[region] + stats_row(values) for region, values in sorted(slow["taps"].items())], "lrrrrr") + [""]

    lines.append("Insertion delay at the clock ports, to register clock pins")
    rows = []
    for clock in CLOCKS:
        for corner, figures in corners.items():
            rows.append([clock, labels[corner]] + stats_row(figures["clocks"][clock]))
    lines += table(["clock", "corner", "registers", "min", "max", "mean", "skew"], rows, "llrrrrr") + [""]

    if isinstance(share, str):
        lines += [f"No flop is on {flops['clock']}.", ""]
    else:
        lines += [f"Of the {flops['registers']} flops on {flops['clock']}, {flops['gated']} are behind regional gates "
                  f"({100 * share:.1f} %), {flops['ungated']} on taps and {flops['elsewhere']} elsewhere."]
    if slow["loads"]:
        lines.append("Other loads of the clock networks, which count as no register:")
        lines += [f"  {load['count']} {load['clock']} {load['pin']}" for load in slow["loads"]]
    lines.append("")

    lines.append("Regional gate enables")
    rows = [[row["region"], row["mode"], short(row["corner"]), text(row["setup_slack"]), text(row["hold_slack"]),
             text(row["gate_clk"]), text(row["launch_clk"]), row["launch"]] for row in enables]
    lines += table(["region", "mode", "corner", "setup", "hold", "gate CLK", "launch CLK", "launching register"],
                   rows, "lllrrrrl") + [""]

    lines.append("Targets")
    rows = []
    for key, target in targets.items():
        rows.append([key, text(target["value"]), target["sense"], text(target["limit"]), target["result"]])
    target_lines = table(["target", "value", "sense", "limit", "result"], rows, "lrlrl")
    lines += target_lines
    worst = targets["gate_enable_slack"]
    lines.append(f"The worst gate enable figure is {text(worst['value'])} ({worst['where']}).")
    plan = slow["plan"]
    insertion = slow["clocks"][plan["clock"]]["max"]
    if not isinstance(insertion, str):
        within = "within" if plan["low"] <= insertion <= plan["high"] else "outside"
        lines.append(f"The {plan['clock']} insertion of {insertion:.3f} ns is {within} the plan of "
                     f"{plan['low']:.1f} to {plan['high']:.1f} ns.")

    if faults:
        lines += ["", "Faults"] + [f"  {fault}" for fault in faults]

    result = "fail" if misses or faults else "pass"
    report = {
        "database": slow["database"],
        "result": result,
        "misses": misses,
        "faults": faults,
        "corners": {figures["condition"]: {"corner": corner, "parasitics": figures["parasitics"]}
                    for corner, figures in corners.items()},
        "targets": targets,
        "insertion": {clock: {figures["condition"]: figures["clocks"][clock] for figures in corners.values()}
                      for clock in CLOCKS},
        "regions": {region: {figures["condition"]: regional(figures, region) for figures in corners.values()}
                    for region in REGIONS},
        "flops": {figures["condition"]: figures["flops"] for figures in corners.values()},
        "other_loads": slow["loads"],
        "gate_enables": enables,
    }
    with open(os.path.join(args.folder, "clock_report.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(args.folder, "clock_report.json"), "w") as out:
        json.dump(report, out, indent=2)
        out.write("\n")

    for line in target_lines[1:]:
        print(f"clock target: {line}")
    for fault in faults:
        print(f"clock fault: {fault}")
    if result == "fail":
        print(f"clock report: {misses} targets missed, {len(faults)} faults", flush=True)
        sys.exit(1)
    print("clock report: every target met")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        sys.exit(f"clock report: {error}")
