#!/usr/bin/env python3
"""Fold cells that stand in parallel into one, in a copy of a gate-level netlist for a logic check.

The core clock's feed and trunk stages are two or three inverters of one master, with the same input net and
the same output net, which switch together (specification, Core clock). A logic check that refuses a net with
several drivers reads each such group as one cell. Only exact copies are folded: the same master and the same
net on every pin. Every net named by --nets must end with one driver; a named net whose drivers differ in master
or in any input, or a group of driving copies on a net that --nets does not name, is an error, and nothing is written.
"""

import argparse
import fnmatch
import re
import sys

# an instance statement of a flat netlist: master, name, and the pin list up to its closing ");"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

# output pins of the kit's standard cells
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


def statements(text):
    """Yield (start, end, master, name, pins) for each cell instance of the netlist."""
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = tuple(sorted(PIN.findall(body)))
        if not pins:
            continue
        yield match.start(), match.end(), master, name, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--nets", nargs="+", required=True, help="patterns of the nets whose copies may be folded")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    drivers = {}
    copies = {}
    for start, end, master, name, pins in statements(text):
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((name, master, pins))
        copies.setdefault((master, pins), []).append((start, end, name))

    named = lambda net: any(fnmatch.fnmatchcase(net, pattern) for pattern in args.nets)
    errors = []
    drop = []
    for (master, pins), group in copies.items():
        if len(group) < 2:
            continue
        outputs = [net for pin, net in pins if pin in OUTPUT_PINS]
        if not outputs:
            # cells without an output, such as antenna diodes on one net, drive nothing and stay
            continue
        if not all(named(net) for net in outputs):
            errors.append(f"{len(group)} copies of {master} ({', '.join(n for _, _, n in group)}) drive "
                          f"{', '.join(outputs)}, which --nets does not name")
            continue
        drop.extend(group[1:])

    dropped = {name for _, _, name in drop}
    matched = 0
    for net, cells in sorted(drivers.items()):
        if not named(net):
            continue
        matched += 1
        left = [cell for cell in cells if cell[0] not in dropped]
        if len(left) != 1:
            errors.append(f"{net} keeps {len(left)} drivers after folding: " +
                          ", ".join(f"{name} ({master})" for name, master, _ in left))
    if errors:
        for error in errors:
            print(f"fold_parallel_drivers: {error}", file=sys.stderr)
        return 1

    pieces = []
    last = 0
    for start, end, name in sorted(drop):
        pieces.append(text[last:start])
        pieces.append(f"\n // {name}: folded into its parallel copy\n")
        last = end
    pieces.append(text[last:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"fold_parallel_drivers: {len(drop)} parallel copies folded on {matched} named nets of {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
