#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def read_mode(path):
    summary = distinct = None
    exceptions = []
    with open(path) as stream:
        for fields in csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE):
            if fields[0] == "summary":
                summary = {"mode": fields[1], "endpoints": int(fields[3]), "timed": int(fields[5])}
            elif fields[0] == "exception":
                names = ["mode", "file", "line", "kind", "target", "covered", "removed", "timed_without", "clocks", "grounds", "reason"]
                exceptions.append(dict(zip(names, fields[1:])))
            elif fields[0] == "distinct":
                distinct = int(fields[2])
    if summary is None or distinct is None:
        raise ValueError(f"{path} is incomplete: the timing session stopped before the end")
    for row in exceptions:
        if row["covered"] == "":
            raise ValueError(f"{path}: no count for {row['kind']} at {row['file']} line {row['line']}")
    return summary, exceptions, distinct


def read_record(path):
    with open(path) as stream:
        return {row["figure"]: row["value"] for row in csv.DictReader(stream)}


def number(value):
    return f"{int(value):,}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="the endpoints that each timing exception covers, against sign-off's record")
    parser.add_argument("modes", nargs="+", help="one table of exception_table.tcl for each mode")
    parser.add_argument("--record", required=True, help="sign-off's recorded figures")
    parser.add_argument("--run", required=True, help="the run that made the layout, for the caption")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    summaries, exceptions, distinct = [], [], 0
    for path in args.modes:
        try:
            summary, rows, count = read_mode(path)
        except (OSError, ValueError, IndexError) as error:
            problems.append(str(error))
            continue
        summaries.append(summary)
        exceptions.extend(rows)
        distinct += count

    rows = []
    for row in exceptions:
        if row["kind"].startswith("case analysis"):
            paths = f"{number(row['removed'])} endpoints out of timing, {number(row['timed_without'])} timed without it"
        else:
            paths = re.sub(r"\((\d+)\)", lambda found: f"({number(found.group(1))})", row["clocks"]) or "no path"
        rows.append([row["mode"], row["line"], row["kind"], row["target"], number(row["covered"]), paths,
                     row["grounds"] or "none", row["reason"] or "none"])
    covered = sum(int(row["covered"]) for row in exceptions)
    timed = sum(summary["timed"] for summary in summaries)

    record = read_record(args.record)
    figures = [("exceptions", len(exceptions)), ("excepted_endpoints", covered), ("timed_endpoints", timed)]
    comparison = []
    for name, value in figures:
        recorded = record.get(name)
        if recorded is None:
            problems.append(f"the record has no {name}")
            comparison.append([name, number(value), "none", "no record"])
            continue
        agrees = int(float(recorded)) == value
        comparison.append([name, number(value), number(int(float(recorded))), "equal" if agrees else "differs"])
        if not agrees:
            problems.append(f"{name} is {value}, the record says {recorded}")
    if not exceptions:
        problems.append("no exception was read")

    header = ["mode", "line", "exception", "target", "endpoints at ss", "paths", "grounds", "reason in the constraints"]
    modes = ", ".join(f"{summary['mode']} {number(summary['timed'])} of {number(summary['endpoints'])}" for summary in summaries)
    text = [
        f"Timing exceptions of run {args.run}",
        "",
        table(header, rows + [["all", "", f"{len(exceptions)} exceptions", "", number(covered), "", "", ""]]),
        "",
        f"Timed endpoints (setup, ss) by mode: {modes}. Endpoints covered by at least one exception: {number(distinct)}.",
        "",
        table(["figure", "this table", "sign-off record", "verdict"], comparison),
        "",
    ]
    with open(args.out, "w") as stream:
        stream.write("\n".join(text))
    print("\n".join(text))

    if problems:
        for problem in problems:
            print(f"exception-table: {problem}", file=sys.stderr)
        return 1
    print(f"exception-table: {len(exceptions)} exceptions cover {covered:,} endpoints, as sign-off recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
