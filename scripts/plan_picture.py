"""Pictures of a routed layout's plan, drawn from its DEF.

fences: every cell coloured by its fence group, the core clock trunk, the regional gates and the leaf drivers on top.
congestion: the gcell edges over capacity from a global-route congestion report, shaded by their excess.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

FENCE_COLOURS = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xb07aa1, 0x76b7b2, 0xedc948, 0xff9da7, 0x9c755f, 0xbab0ac,
                 0x86bcb6, 0xd37295, 0xa0cbe8, 0x8cd17d, 0xf1ce63, 0xd4a6c8, 0x79706e]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    if not sizes:
        sys.exit("plan_picture: no macro sizes in the LEF files")
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    cells = {}
    groups = {}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif re.match(r"^(COMPONENTS|GROUPS|NETS|SPECIALNETS|PINS|REGIONS)\s", line):
                section = line.split()[0]
                pending = ""
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = COMPONENT.match(pending)
                    if match:
                        name, master, x, y, orient = match.groups()
                        width, height = sizes.get(master, (0.0, 0.0))
                        if orient in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        cells[name] = (master, int(x) / units, int(y) / units, width, height)
                    pending = ""
            elif section == "GROUPS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    words = pending.replace(";", " ").split()
                    if words[:1] == ["-"]:
                        members = [word for word in words[2:] if not word.startswith("+") and word not in ("REGION",)]
                        region = words[words.index("REGION") + 1] if "REGION" in words else words[1]
                        members = [word for word in members if word != region]
                        groups[words[1]] = members
                    pending = ""
    if die is None or not cells:
        sys.exit(f"plan_picture: no die area or components in {path}")
    return die, cells, groups


def new_view(layout, width_pixels, die):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    return view, index


def add_layer(view, layout, cell, number, colour, dither=0, width=1):
    layer = layout.layer(number, 0)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return layer


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


def fences(args, die, cells, groups):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("plan")
    view, _ = new_view(layout, args.width, die)
    outline = add_layer(view, layout, top, 1, 0x000000, dither=1)
    top.shapes(outline).insert(box(*die))
    member_of = {}
    for name, members in groups.items():
        for member in members:
            member_of[member] = name
    colours = {}
    for index, name in enumerate(sorted(groups)):
        colours[name] = add_layer(view, layout, top, 10 + index, FENCE_COLOURS[index % len(FENCE_COLOURS)])
    loose = add_layer(view, layout, top, 9, 0xc8c8c8)
    macro = add_layer(view, layout, top, 2, 0x404040, dither=5)
    trunk = add_layer(view, layout, top, 3, 0xd62728)
    gate = add_layer(view, layout, top, 4, 0x000000)
    leaf = add_layer(view, layout, top, 5, 0x17becf)
    counts = {"trunk": 0, "gates": 0, "leaf drivers": 0}
    for name, (master, x, y, width, height) in cells.items():
        shape = box(x, y, x + width, y + height)
        if "sram" in master:
            top.shapes(macro).insert(shape)
        elif re.match(r"clock_(feed|trunk|tap)_", name):
            top.shapes(trunk).insert(box(x - 8, y - 8, x + width + 8, y + height + 8))
            counts["trunk"] += 1
        elif "sdlclkp" in master and "u_gate" in name:
            top.shapes(gate).insert(box(x - 15, y - 15, x + width + 15, y + height + 15))
            counts["gates"] += 1
        elif re.search(r"clkbuf_16|clkinv_16", master):
            top.shapes(leaf).insert(box(x - 2, y - 2, x + width + 2, y + height + 2))
            counts["leaf drivers"] += 1
        elif name in member_of:
            top.shapes(colours[member_of[name]]).insert(shape)
        elif not re.search(r"fill|decap|tap", master):
            top.shapes(loose).insert(shape)
    print("plan picture: " + ", ".join(f"{count} {what}" for what, count in counts.items()) + f", {len(groups)} fences")
    return view


def congestion(args, die, cells):
    entries = []
    with open(args.congestion) as handle:
        text = handle.read()
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n", 1)[0].strip()
        usage = re.search(r"capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)", block)
        corners = re.search(r"bbox = \(([\d.]+),\s*([\d.]+)\)\s*-\s*\(([\d.]+),\s*([\d.]+)\)", block)
        if not usage or not corners:
            sys.exit(f"plan_picture: unparsed entry in {args.congestion}: {block[:120]!r}")
        entries.append((kind, int(usage.group(3)), [float(value) for value in corners.groups()]))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    view, _ = new_view(layout, args.width, die)
    outline = add_layer(view, layout, top, 1, 0x000000, dither=1)
    top.shapes(outline).insert(box(*die))
    macro = add_layer(view, layout, top, 2, 0x808080, dither=5)
    for name, (master, x, y, width, height) in cells.items():
        if "sram" in master:
            top.shapes(macro).insert(box(x, y, x + width, y + height))
    shades = [(1, 0xfdae61), (3, 0xf46d43), (6, 0xd73027), (10**9, 0x7f0000)]
    layers = [add_layer(view, layout, top, 20 + index, colour) for index, (_, colour) in enumerate(shades)]
    totals = {}
    for kind, excess, (x0, y0, x1, y1) in entries:
        for index, (limit, _) in enumerate(shades):
            if excess <= limit:
                # each gcell is drawn at least 12 um wide, so that single edges show at the picture's scale
                grow = max(0.0, (12.0 - (x1 - x0)) / 2)
                top.shapes(layers[index]).insert(box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
                break
        totals[kind] = totals.get(kind, 0) + excess
    print(f"congestion picture: {len(entries)} gcells over capacity, " +
          ", ".join(f"{kind.lower()} {excess} tracks" for kind, excess in sorted(totals.items())))
    return view


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["fences", "congestion"])
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()
    sizes = read_lef_sizes(args.lef)
    die, cells, groups = read_def(args.def_file, sizes)
    if args.kind == "fences":
        if not groups:
            sys.exit(f"plan_picture: no fence groups in {args.def_file}")
        view = fences(args, die, cells, groups)
    else:
        if not args.congestion:
            sys.exit("plan_picture: congestion needs --congestion REPORT")
        view = congestion(args, die, cells)
    view.zoom_box(box(*die))
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print(f"picture: {args.png}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
