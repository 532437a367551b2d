#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys

from clock_report import ReportError, read_corner

CORNERS = ("slow", "typical", "fast")
REGIONS = tuple(f"channel_{i}" for i in range(8)) + ("merge",)
GATE_LABELS = tuple(f"ch{i}" for i in range(8)) + ("merge",)
SIDES = ("flow", "signoff")
SLEW_NEAR_LIMIT = 0.4
SLEW_RATIO_KEY = "correlation_slew_ratio"


def read_slacks(path, corner):
    if not os.path.isfile(path):
        raise ReportError(f"corner {corner} has no slacks: {path} is missing, so its session did not finish")
    figures = {"slacks": {}, "slews": {}}
    with open(path) as source:
        for number_of_line, line in enumerate(source, 1):
            where = f"{path}, line {number_of_line}"
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "corner" and len(fields) == 3:
                if fields[1] != corner:
                    raise ReportError(f"{where}: slacks of corner {fields[1]} where {corner} is expected")
                figures["condition"] = fields[2]
            elif fields[0] == "parasitics" and len(fields) == 2:
                figures["parasitics"] = fields[1]
            elif fields[0] == "slack" and len(fields) == 5 and fields[1] in ("setup", "hold"):
                try:
                    value = float(fields[3])
                except ValueError:
                    raise ReportError(f"{where}: '{fields[3]}' is no number") from None
                figures["slacks"][(fields[1], fields[2])] = {"value": value, "endpoint": fields[4]}
            elif fields[0] == "slew" and len(fields) == 3:
                try:
                    figures["slews"][fields[1]] = float(fields[2])
                except ValueError:
                    raise ReportError(f"{where}: '{fields[2]}' is no number") from None
            else:
                raise ReportError(f"{where}: unparsed line '{line.rstrip()}'")
    for key in ("condition", "parasitics"):
        if key not in figures:
            raise ReportError(f"{path}: no {key} line")
    for check in ("setup", "hold"):
        for kind in ("inner", "edge"):
            if (check, kind) not in figures["slacks"]:
                raise ReportError(f"{path}: no {check} slack of kind {kind}")
    return figures


def read_side(folder, database):
    corners = {}
    for corner in CORNERS:
        clock = read_corner(os.path.join(folder, f"clock_{corner}.tsv"), corner)
        slack = read_slacks(os.path.join(folder, f"slack_{corner}.tsv"), corner)
        if clock["database"] != os.path.basename(database):
            raise ReportError(f"{folder}: corner {corner} timed {clock['database']}, not {os.path.basename(database)}")
        if not clock["parasitics"].startswith("read from "):
            raise ReportError(f"{folder}: corner {corner} was timed on parasitics {clock['parasitics']}")
        if clock["parasitics"] != f"read from {slack['parasitics']}":
            raise ReportError(f"{folder}: corner {corner} timed its clocks and its slacks on different files")
        if clock["condition"] != slack["condition"]:
            raise ReportError(f"{folder}: corner {corner} is {clock['condition']} and {slack['condition']}")
        if clock["faults"]:
            raise ReportError(f"{folder}: corner {corner} found clock faults: {'; '.join(clock['faults'][:5])}")
        for region in REGIONS:
            gate = clock["gates"].get(region)
            if gate is None or isinstance(gate["clk"], str):
                raise ReportError(f"{folder}: corner {corner} gives no clock arrival at the {region} gate")
        for name in ("core_clk", "tag_clk"):
            if isinstance(clock["clocks"][name]["max"], str):
                raise ReportError(f"{folder}: corner {corner} gives no arrival of {name}")
        corners[corner] = {**clock, "slacks": slack["slacks"], "slews": slack["slews"]}
    return corners


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_signoff(path, layout):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise ReportError(f"sign-off's report {path} cannot be read: {error}") from None
    if not isinstance(report.get("verdict"), str):
        raise ReportError(f"sign-off's report {path} gives no verdict")
    if not isinstance(report.get("figures"), dict):
        raise ReportError(f"sign-off's report {path} gives no figures")

    # layout match
    layouts = {name: digest for name, digest in (report.get("inputs") or {}).items() if name.endswith(".def")}
    if len(layouts) != 1:
        raise ReportError(f"sign-off's report {path} lists {len(layouts)} DEF files among its inputs, not one")
    (name, digest), = layouts.items()
    if sha256(layout) != digest:
        raise ReportError(f"sign-off's report {path} is of another layout: its {name} is not {layout}")
    return report


def signoff_figure(report, key):
    value = report["figures"].get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ReportError(f"sign-off's report gives no figure {key}")
    return float(value)


def signed(value):
    return f"{value:+.3f}"


def plain(value):
    return f"{value:.3f}"


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="correlate the flow's extraction with sign-off's on one layout")
    parser.add_argument("--run", required=True, help="the run that made the layout")
    parser.add_argument("--database", required=True, help="the layout database that every session timed")
    parser.add_argument("--def", dest="layout", required=True, help="the layout's DEF, which sign-off read")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--slack-margin", type=float, required=True, help="in ns")
    parser.add_argument("--clock-margin", type=float, required=True, help="in percent")
    parser.add_argument("--settings", default="flow/settings.tcl", help="gives the flow's slew ratio")
    parser.add_argument("--pending", default="signoff/pending", help="items left open, one key a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("flow", help="figures of the flow's extraction")
    parser.add_argument("signoff", help="figures of sign-off's extraction")
    args = parser.parse_args()

    sides = {"flow": read_side(args.flow, args.database), "signoff": read_side(args.signoff, args.database)}
    for corner in CORNERS:
        if sides["flow"][corner]["condition"] != sides["signoff"][corner]["condition"]:
            raise ReportError(f"corner {corner} is {sides['flow'][corner]['condition']} on the flow's extraction "
                              f"and {sides['signoff'][corner]['condition']} on sign-off's")
    report = read_signoff(args.signoff_report, args.layout)
    period = signoff_figure(report, "period_core_clk_ns")
    conditions = {corner: sides["flow"][corner]["condition"] for corner in CORNERS}
    short = {corner: condition.split("_")[0] for corner, condition in conditions.items()}

    # rows
    rows = []

    def row(label, flow, timer, own, kind):
        reference = timer if own is None else own
        difference = flow - reference
        if kind == "slack":
            share = 100 * difference / period
            within = abs(round(difference, 3)) <= args.slack_margin
            share_text = f"{abs(share):.1f}% of the period"
            values = [signed(flow), signed(timer), "" if own is None else signed(own)]
        else:
            share = 100 * difference / reference
            within = abs(round(share, 1)) <= args.clock_margin
            share_text = f"{share:+.1f}%"
            values = [plain(flow), plain(timer), "" if own is None else plain(own)]
        rows.append({"figure": label, "flow": flow, "signoff_extraction": timer, "signoff": own,
                     "difference": difference, "share_percent": share, "within_margin": within,
                     "cells": [label] + values + [signed(difference), share_text, "yes" if within else "no"]})

    for check in ("setup", "hold"):
        for corner in CORNERS:
            row(f"{check}, {short[corner]}", sides["flow"][corner]["slacks"][(check, "inner")]["value"],
                sides["signoff"][corner]["slacks"][(check, "inner")]["value"],
                signoff_figure(report, f"{check}_slack_func_{conditions[corner]}_ns"), "slack")
    # slack without latches
    for corner in CORNERS:
        row(f"setup without latches, {short[corner]}", sides["flow"][corner]["slacks"][("setup", "edge")]["value"],
            sides["signoff"][corner]["slacks"][("setup", "edge")]["value"], None, "slack")
    # sign-off reports no latest arrival
    for corner in CORNERS:
        row(f"core clock, latest register, {short[corner]}", sides["flow"][corner]["clocks"]["core_clk"]["max"],
            sides["signoff"][corner]["clocks"]["core_clk"]["max"], None, "clock")
    for corner in CORNERS:
        row(f"core clock, mean register, {short[corner]}", sides["flow"][corner]["clocks"]["core_clk"]["mean"],
            sides["signoff"][corner]["clocks"]["core_clk"]["mean"],
            signoff_figure(report, f"clock_arrival_core_clk_func_{conditions[corner]}_ns"), "clock")
    row(f"tagger clock, latest register, {short['slow']}", sides["flow"]["slow"]["clocks"]["tag_clk"]["max"],
        sides["signoff"]["slow"]["clocks"]["tag_clk"]["max"], None, "clock")
    for name, label in (("core_clk", "core clock"), ("tag_clk", "tagger clock")):
        row(f"{label}, skew, {short['slow']}", sides["flow"]["slow"]["clocks"][name]["skew"],
            sides["signoff"]["slow"]["clocks"][name]["skew"], None, "clock")

    # edges near the limit at the slow corner: the ratio between the extractions matters where the flow's edge is
    # over 0.4 ns, and the sessions list every edge over 0.3 ns
    match = None
    with open(args.settings) as settings:
        for line in settings:
            found = re.match(r"set final\(signoff_slew_ratio\) ([\d.]+)\s*$", line)
            if found:
                match = float(found.group(1))
    if match is None:
        raise ReportError(f"{args.settings} sets no final(signoff_slew_ratio)")
    slew_setting = match
    slews = {side: sides[side]["slow"]["slews"] for side in SIDES}
    common = sorted(pin for pin in set(slews["flow"]) & set(slews["signoff"]) if slews["flow"][pin] >= SLEW_NEAR_LIMIT)
    if not common:
        raise ReportError(f"no pin has an edge over {SLEW_NEAR_LIMIT} ns at the slow corner on both extractions")
    ratios = sorted(((slews["signoff"][pin] / slews["flow"][pin], pin) for pin in common), reverse=True)
    slew_ratio, slew_pin = ratios[0]
    slew_within = slew_ratio <= slew_setting
    worst_flow = max(slews["flow"].items(), key=lambda item: item[1])
    worst_signoff = max(slews["signoff"].items(), key=lambda item: item[1])

    # gates at the slow corner
    gates = {side: [sides[side]["slow"]["gates"][region]["clk"] for region in REGIONS] for side in SIDES}
    gate_rows = [["flow"] + [plain(value) for value in gates["flow"]],
                 ["sign-off extraction"] + [plain(value) for value in gates["signoff"]],
                 ["difference"] + [signed(flow - timer) for flow, timer in zip(gates["flow"], gates["signoff"])]]

    # timer against sign-off
    both = [entry for entry in rows if entry["signoff"] is not None]
    timer_gap = max(abs(entry["signoff_extraction"] - entry["signoff"]) for entry in both)
    endpoint_rows = []
    for check, kind, label in (("setup", "inner", "setup"), ("setup", "edge", "setup without latches"),
                               ("hold", "inner", "hold")):
        for corner in CORNERS:
            endpoint_rows.append([f"{label}, {short[corner]}"] + [sides[side][corner]["slacks"][(check, kind)]["endpoint"]
                                                                   for side in SIDES])

    # text and summary
    over = [entry for entry in rows if not entry["within_margin"]]
    lines = [f"Extraction correlation of run {args.run}", "=" * len(f"Extraction correlation of run {args.run}"), ""]
    lines.append(
        f"Every figure is from the routed layout of run {args.run} ({os.path.basename(args.database)}), in the "
        f"functional mode. \"Flow\" is the layout tool's timer on the flow's extraction of each corner, "
        f"\"sign-off extraction\" the same timer on sign-off's extraction, each corner in a session of its own, and "
        f"\"sign-off\" is sign-off's own figure from its report of run {args.run}, whose verdict is "
        f"{report['verdict']}. Each difference is the flow's figure less sign-off's own where the report gives one, "
        f"else less the timer's on sign-off's extraction. Slacks are the worst to registers and macros, with the "
        f"derates, and once more without the latches, whose borrowing reads zero setup; clock arrivals are those of the rising edge at the register clock pins, without them, in ns. "
        f"The margin is {args.slack_margin:.2f} ns of slack and {args.clock_margin:.1f}% on clock figures.")
    lines.append("")
    lines += rst_table(["figure", "flow", "sign-off extraction", "sign-off", "difference", "share", "within margin"],
                       [entry["cells"] for entry in rows])
    lines += ["", f"Clock arrival at the regional gates' CLK pins at {short['slow']}, in ns, with the same "
                  f"extractions (run {args.run}):", ""]
    lines += rst_table(["gate"] + list(GATE_LABELS), gate_rows)
    lines += ["", f"On sign-off's extraction the layout tool's timer reads sign-off's own figures to within "
                  f"{1000 * timer_gap:.0f} ps (run {args.run}). The worst paths end at:", ""]
    lines += rst_table(["figure", "flow", "sign-off extraction"], endpoint_rows)
    lines += ["", f"Of {len(common)} pins with edges of {SLEW_NEAR_LIMIT} ns or more at {short['slow']} on the flow's extraction, sign-off's reads "
                  f"at most {slew_ratio:.3f} times the flow's ({slew_pin}, {slews['flow'][slew_pin]:.3f} against "
                  f"{slews['signoff'][slew_pin]:.3f} ns), and the median pin {ratios[len(ratios) // 2][0]:.3f} times. The "
                  f"worst edge is {worst_flow[1]:.3f} ns on the flow's extraction and {worst_signoff[1]:.3f} ns on "
                  f"sign-off's. The flow's slew checks allow for a ratio of {slew_setting:.2f} (final(signoff_slew_ratio)), "
                  + ("which covers it." if slew_within else "which falls short of it.")]
    lines.append("")
    if over:
        lines.append(f"Over the margin on run {args.run}: " + "; ".join(entry["figure"] for entry in over) + ".")
    else:
        lines.append(f"Every figure of run {args.run} is within the margin.")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    summary = {
        "run": args.run,
        "database": os.path.basename(args.database),
        "signoff_verdict": report["verdict"],
        "slack_margin_ns": args.slack_margin,
        "clock_margin_percent": args.clock_margin,
        "rows": [{key: value for key, value in entry.items() if key != "cells"} for entry in rows],
        "gates_clk_slow": {side: dict(zip(REGIONS, gates[side])) for side in SIDES},
        "timer_gap_ns": timer_gap,
        "slew_ratio": {"pins": len(common), "max": slew_ratio, "pin": slew_pin, "median": ratios[len(ratios) // 2][0],
                       "setting": slew_setting, "within_setting": slew_within},
        "endpoints": {side: {conditions[corner]: {f"{check}_{kind}": sides[side][corner]["slacks"][(check, kind)]
                                                  for check, kind in sides[side][corner]["slacks"]}
                             for corner in CORNERS} for side in SIDES},
    }
    with open(os.path.splitext(args.out)[0] + ".json", "w") as out:
        json.dump(summary, out, indent=2)
        out.write("\n")

    print(f"correlation: run {args.run} written to {args.out}, {len(over)} of {len(rows)} figures over the margin")
    for entry in over:
        print(f"correlation: over the margin: {entry['figure']} {signed(entry['difference'])}")
    print(f"correlation: sign-off reads edges up to {slew_ratio:.3f} times the flow's at {slew_pin}, "
          f"against the flow's ratio of {slew_setting:.2f}")
    if not slew_within:
        listed = set()
        with open(args.pending) as pending:
            for line in pending:
                if line.strip() and not line.startswith("#"):
                    listed.add(line.split()[0])
        if SLEW_RATIO_KEY not in listed:
            sys.exit(f"correlation: the flow's slew ratio {slew_setting:.2f} is below the measured {slew_ratio:.3f}")
        print(f"correlation: open {SLEW_RATIO_KEY}: the flow's slew ratio {slew_setting:.2f} is below the measured "
              f"{slew_ratio:.3f}, listed in {args.pending}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        sys.exit(f"correlation: {error}")
