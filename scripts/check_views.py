#!/usr/bin/env python3
"""Hold the hand-off views of limmat_cmb to the layout and to each other; exit 1 on any miss."""

import argparse
import bisect
import hashlib
import json
import math
import os
import re
import sys

from check_floorplan import Check, read_settings

SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
PHYSICAL_CELLS = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")
SCAN_FLOP_CELLS = re.compile(r"__s(e)?df")
EXTRACTION_KIND = {"slow": "max", "typical": "nom", "fast": "min"}
ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
PLANNED_EDGES = [(re.compile(r"(core_clk|core_rst_n|apb_|scan_)"), "west"), (re.compile(r"tag_"), "south"), (re.compile(r"dec_"), "north")]
ROLE_ORDER = ("slow", "typical", "fast")


def read_lef(path):
    text = open(path).read()
    units = int(re.search(r"DATABASE MICRONS (\d+)", text).group(1))

    def dbu(value):
        return round(float(value) * units)

    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    body = macro.group(2)
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, block = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        shapes = []
        for port in re.finditer(r"PORT(.*?)END", block, re.S):
            layer = None
            for word in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;|(POLYGON)", port.group(1)):
                if word.group(1):
                    layer = word.group(1)
                elif word.group(6):
                    raise ValueError(f"{path}: pin {name} has a polygon, which the check does not read")
                else:
                    shapes.append((layer, *map(dbu, word.groups()[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    obstructions = {}
    found = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if found:
        layer = None
        for word in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", found.group(1)):
            if word.group(1):
                layer = word.group(1)
                obstructions.setdefault(layer, [])
            else:
                obstructions[layer].append(tuple(map(dbu, word.groups()[1:5])))
    return {"name": macro.group(1), "size": (dbu(width), dbu(height)), "pins": pins, "obstructions": obstructions}


def read_layer_map(tech_file):
    layers = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(drawing|pin|label|boundary) : (\d+)/(\d+)'", open(tech_file).read()):
        layers.setdefault(name, {})[purpose] = (int(layer), int(datatype))
    return layers


def read_gds(path, top_name, layer_map, names):
    import klayout.db as db

    purposes = {}
    mapping = db.LayerMap()
    for name in names:
        for purpose in ("drawing", "pin", "label"):
            purposes[layer_map[name][purpose]] = (name, purpose)
    purposes[layer_map["prBoundary"]["boundary"]] = (None, "outline")
    for number, key in enumerate(purposes):
        mapping.map(db.LayerInfo(*key), number)
    options = db.LoadLayoutOptions()
    options.layer_map = mapping
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    found = {name: {"pin": set(), "drawing": set(), "label": [], "straps": []} for name in names}
    outline = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name, purpose = purposes[(info.layer, info.datatype)]
        for shape in top.shapes(index).each():
            if purpose == "outline":
                outline = shape.bbox()
            elif purpose == "label":
                if shape.is_text():
                    found[name]["label"].append((shape.text_string, shape.text_pos.x, shape.text_pos.y))
            elif shape.is_box():
                box = shape.box
                found[name][purpose].add((box.left, box.bottom, box.right, box.top))
            elif purpose == "drawing" and shape.is_path() and shape.property(1) in SUPPLIES:
                box = shape.bbox()
                found[name]["straps"].append((shape.property(1), (box.left, box.bottom, box.right, box.top)))
    return found, outline and (outline.left, outline.bottom, outline.right, outline.top)


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group_body():
        nonlocal position
        group = {"attributes": {}, "complex": {}, "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                group["attributes"][name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected {tokens[position]!r} after {name}")
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 1:end] if word != ","]
            position = end + 1
            if tokens[position] == "{":
                position += 1
                inner = group_body()
                inner["kind"], inner["arguments"] = name, arguments
                group["groups"].append(inner)
                position += 1
            else:
                group["complex"].setdefault(name, []).append(arguments)
                if tokens[position] == ";":
                    position += 1
        return group

    if tokens[0] != "library" or tokens[1] != "(":
        raise ValueError(f"{path} is not a Liberty library")
    position = tokens.index("{") + 1
    library = group_body()
    library["arguments"] = [tokens[2]]
    return library


def groups_of(group, kind):
    return [inner for inner in group["groups"] if inner["kind"] == kind]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    right = min(max(bisect.bisect_left(axis, at), 1), len(axis) - 1)
    share = (at - axis[right - 1]) / (axis[right] - axis[right - 1])
    return values[right - 1] + share * (values[right] - values[right - 1])


def table_value(table, templates, point):
    rows = [numbers([row]) for row in table["complex"]["values"][0]]
    name = table["arguments"][0]
    if name == "scalar":
        return rows[0][0]
    template = templates[name]
    variables = [template["attributes"][key] for key in ("variable_1", "variable_2") if key in template["attributes"]]
    axes = [numbers(table["complex"].get(key, template["complex"].get(key))[0]) for key in ("index_1", "index_2")[:len(variables)]]
    if len(variables) == 1:
        return interpolate(axes[0], rows[0], point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def liberty_model(path):
    library = read_liberty(path)
    templates = {group["arguments"][0]: group for group in groups_of(library, "lu_table_template")}
    cells = groups_of(library, "cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, expected one")
    cell = cells[0]
    pins = {}
    for pin in groups_of(cell, "pin") + [inner for bus in groups_of(cell, "bus") for inner in groups_of(bus, "pin")]:
        pins[pin["arguments"][0]] = pin
    supplies = {group["arguments"][0]: group["attributes"].get("pg_type") for group in groups_of(cell, "pg_pin")}
    return library, templates, cell, pins, supplies


def model_arcs(pins, templates, loads, derates):
    arcs = {}
    for name, pin in pins.items():
        for timing in groups_of(pin, "timing"):
            kind = timing["attributes"].get("timing_type")
            clock = timing["attributes"].get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    table = groups_of(timing, f"{edge}_constraint")
                    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                    arcs[(name, clock, check, edge)] = table_value(table[0], templates, point)
            elif kind == "rising_edge":
                early = "sdf_cond" in timing["attributes"]
                check = "output_min" if early else "output_max"
                for edge in ("rise", "fall"):
                    table = groups_of(timing, f"cell_{edge}")
                    capacitance = float(pin["attributes"].get(f"{edge}_capacitance", pin["attributes"]["capacitance"]))
                    point = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance + loads.get(name, 0.0)}
                    arcs[(name, clock, check, edge)] = table_value(table[0], templates, point) * derates.get("early" if early else "late", float("nan"))
    return arcs


def verilog_ports(path):
    text = open(path).read(2_000_000)
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return header.group(1), ports


def verilog_cells(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    pins = {}
    for master, name, connections in re.findall(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        instances[name.lstrip("\\")] = master
        for net in re.findall(r"\.\w+\((\\\S+ |[^()\s]+)\)", connections):
            net = net.strip().lstrip("\\")
            pins[net] = pins.get(net, 0) + 1
    return instances, pins


def read_spef(path):
    names = {}
    nets = {}
    design = None
    entry = re.compile(r"^\*(\d+)\s+(\S+)\s*$")
    with open(path) as lines:
        in_map = False
        for line in lines:
            if in_map:
                found = entry.match(line)
                if found:
                    names[found.group(1)] = found.group(2).replace("\\", "")
                    continue
                in_map = False
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET "):
                _, key, total = line.split()[:3]
                name = names.get(key[1:]) if key.startswith("*") else key.replace("\\", "")
                if name is None:
                    raise ValueError(f"{path}: {key} is not in the name map")
                nets[name] = float(total)
    return design, nets


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def sdc_view(path):
    text = open(path).read().replace("\\\n", " ")
    derates = {}
    for side, kind, value in re.findall(r"^set_timing_derate\s+-(early|late)\s+(?:(-cell_delay)\s+)?([\d.]+)\s*$", text, re.M):
        derates.setdefault(side, float(value))
    loads = {port: float(value) for value, port in re.findall(r"^set_load\s+-pin_load\s+([\d.]+)\s+\[get_ports \{(\S+)\}\]", text, re.M)}
    clocks = {name: (float(period), port) for name, period, port in
              re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports \{(\S+)\}\]", text, re.M)}
    cases = dict((port, int(value)) for value, port in re.findall(r"^set_case_analysis\s+(\d)\s+\[get_ports \{(\S+)\}\]", text, re.M))
    ports = set(re.findall(r"\[get_ports \{([^}]+)\}\]", text))
    pins = set(re.findall(r"\[get_pins \{([^}]+)\}\]", text))
    return {"derates": derates, "loads": loads, "clocks": clocks, "cases": cases, "ports": ports, "pins": pins}


def read_port_timing(path):
    values = {}
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header[:5] != ["port", "clock", "check", "edge", "value"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in lines:
            port, clock, check, edge, value, _ = line.rstrip("\n").split("\t")
            values[(port, clock, check, edge)] = float(value)
    return values


def side_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    touching = [edge for edge, hit in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0), ("north", y1 == height)) if hit]
    return touching[0] if len(touching) == 1 else "none"


def check_lef(check, lef, settings):
    floorplan = settings["floorplan"]
    edge_layer = {"west": floorplan["pin_layer_horizontal"], "east": floorplan["pin_layer_horizontal"],
                  "south": floorplan["pin_layer_vertical"], "north": floorplan["pin_layer_vertical"]}
    by_edge = {}
    wrong = []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = pin["shapes"]
        edge = side_of(shapes[0][1:], lef["size"]) if len(shapes) == 1 else "none"
        layer = shapes[0][0] if shapes else "-"
        wanted = next((edge for pattern, edge in PLANNED_EDGES if pattern.match(name)), "unplanned")
        if edge != wanted or layer != edge_layer.get(edge):
            wrong.append(f"{name} ({len(shapes)} shapes, {edge}, {layer})")
        by_edge.setdefault((edge, layer), []).append(name)
    check.report(lef["name"] == lef["top"], "LEF macro", lef["name"])
    check.report(not wrong, "LEF pins by edge and layer",
                 ", ".join(f"{len(names)} {edge} on {layer}" for (edge, layer), names in sorted(by_edge.items()))
                 + (f"; off plan: {' '.join(wrong[:5])}" if wrong else ""))

    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    uses = {name: pin["use"] for name, pin in supplies.items()}
    check.report(uses == SUPPLIES, "LEF supply pins", f"{uses}")
    layers = {shape[0] for pin in supplies.values() for shape in pin["shapes"]}
    check.report(layers == {settings["pdn"]["horizontal_layer"]}, "LEF supply pin layers", f"{sorted(layers)}")

    # the abstract obstructs each layer in use over the whole outline
    die = (0, 0) + lef["size"]
    covered = [layer for layer in ROUTING_LAYERS if die in lef["obstructions"].get(layer, [])]
    check.report(covered == ROUTING_LAYERS, "LEF obstructions", f"the whole outline on {', '.join(covered) or 'no layer'}")


def check_gds(check, lef, gds, outline, strap_layer):
    die = (0, 0) + lef["size"]
    check.report(outline == die, "LEF size", f"{lef['size'][0] / 1000:.2f} x {lef['size'][1] / 1000:.2f} um, GDS outline {outline}")
    unmatched = []
    unlabelled = []
    lef_boxes = {layer: set() for layer in gds}
    for name, pin in lef["pins"].items():
        for layer, *box in pin["shapes"]:
            box = tuple(box)
            lef_boxes[layer].add(box)
            if box not in gds[layer]["pin"] or box not in gds[layer]["drawing"]:
                unmatched.append(f"{name} {layer} {box}")
        inside = [(layer, x, y) for layer in gds for text, x, y in gds[layer]["label"] if text == name]
        if not any(layer == shape[0] and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                   for layer, x, y in inside for shape in pin["shapes"]):
            unlabelled.append(name)
    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    check.report(not unmatched, "LEF pin shapes in the GDS",
                 f"{shapes - len(unmatched)} of {shapes} rectangles on the same layer and place in the GDS pin and drawing shapes"
                 + (f"; missing {unmatched[:3]}" if unmatched else ""))
    check.report(not unlabelled, "GDS pin labels", f"{len(lef['pins']) - len(unlabelled)} of {len(lef['pins'])} LEF pins labelled inside a shape of their own"
                 + (f"; missing {unlabelled[:5]}" if unlabelled else ""))
    extra = [(layer, box) for layer in gds for box in gds[layer]["pin"] - lef_boxes[layer]]
    check.report(not extra, "GDS pin shapes in the LEF", f"{sum(len(gds[layer]['pin']) for layer in gds)} GDS pin shapes, {len(extra)} not in the LEF {extra[:3]}")

    # every strap of the grid on the top layer runs from the west edge to the east edge, and its net's pin is a
    # stretch of it at each edge and nowhere else
    runs = {}
    for net, (x0, y0, x1, y1) in gds[strap_layer]["straps"]:
        runs.setdefault((net, y0, y1), []).append((x0, x1))
    straps = []
    for (net, y0, y1), pieces in sorted(runs.items()):
        merged = []
        for x0, x1 in sorted(pieces):
            if merged and x0 <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], x1)
            else:
                merged.append([x0, x1])
        straps += [(net, x0, y0, x1, y1) for x0, x1 in merged]
    short = [strap for strap in straps if (strap[1], strap[3]) != (die[0], die[2])]
    ends = {}
    for name in SUPPLIES:
        for layer, x0, y0, x1, y1 in lef["pins"].get(name, {"shapes": []})["shapes"]:
            side = "west" if x0 == die[0] and x1 < die[2] / 2 else "east" if x1 == die[2] and x0 > die[2] / 2 else None
            ends.setdefault((name, layer, y0, y1, side), []).append((x0, x1))
    unfed = [strap for strap in straps
             if len(ends.get((strap[0], strap_layer, strap[2], strap[4], "west"), [])) != 1
             or len(ends.get((strap[0], strap_layer, strap[2], strap[4], "east"), [])) != 1]
    supply_shapes = sum(len(shapes) for shapes in ends.values())
    check.report(straps and not short and not unfed and supply_shapes == 2 * len(straps), "supply pins on the grid",
                 f"{len(straps)} {strap_layer} straps of the grid, {len(short)} not from edge to edge, {supply_shapes} supply pin shapes, "
                 f"{len(unfed)} straps without exactly one pin at each edge" + (f" {unfed[:2]}" if unfed else ""))


def check_netlists(check, top, ports, pg_module, pg_ports, module, cells, pg_cells):
    signals = {name: direction for name, direction in pg_ports.items() if name not in SUPPLIES}
    check.report(module == pg_module == top and ports == signals, "netlists equal in ports",
                 f"{len(ports)} signal ports in both, {len(set(ports) ^ set(signals))} differ")
    check.report({name: direction for name, direction in pg_ports.items() if name in SUPPLIES} == {"VPWR": "inout", "VGND": "inout"},
                 "power netlist supplies", f"{sorted(set(pg_ports) - set(ports))}")
    physical = {name for name, master in pg_cells.items() if PHYSICAL_CELLS.search(master)}
    kept = [name for name, master in cells.items() if PHYSICAL_CELLS.search(master)]
    dropped = set(pg_cells) - set(cells)
    check.report(not kept and dropped == physical and set(cells) <= set(pg_cells), "netlist without physical cells",
                 f"{len(cells)} cells; the power netlist has {len(pg_cells)}, of them {len(physical)} fill, tap, decap and diode cells, "
                 f"{len(kept)} of which stay in the plain netlist")


def check_ports(check, ports, lef, labels, models):
    for condition, (library, templates, cell, pins, supplies) in models.items():
        lib_ports = {name: pin["attributes"].get("direction") for name, pin in pins.items()}
        missing = sorted(set(ports) ^ set(lib_ports))
        turned = sorted(name for name in set(ports) & set(lib_ports) if ports[name] != lib_ports[name])
        check.report(not missing and not turned and set(supplies) == set(SUPPLIES), f"Liberty ports at {condition}",
                     f"{len(lib_ports)} pins, {len(missing)} not in the netlist or missing {missing[:3]}, {len(turned)} of another direction, "
                     f"supplies {sorted(supplies)}")
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    lef_ports = {name: directions.get(pin["direction"]) for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) ^ set(lef_ports))
    turned = sorted(name for name in set(ports) & set(lef_ports) if ports[name] != lef_ports[name])
    check.report(not missing and not turned, "LEF ports", f"{len(lef_ports)} signal pins, {len(missing)} differ from the netlist {missing[:3]}, {len(turned)} of another direction")
    missing = sorted(set(ports) ^ labels)
    check.report(not missing, "GDS labels", f"{len(labels)} signal labels, {len(missing)} differ from the netlist {missing[:3]}")


def check_constraints(check, modes, ports, cells, enable):
    for mode, (sdc, level) in modes.items():
        unknown_ports = sorted(sdc["ports"] - set(ports))
        unknown_pins = sorted(pin for pin in sdc["pins"] if pin.rsplit("/", 1)[0] not in cells)
        check.report(sdc["clocks"] and not unknown_ports and not unknown_pins and sdc["cases"].get(enable) == level,
                     f"SDC of {mode}", f"clocks {', '.join(f'{n} {p:g} ns' for n, (p, _) in sdc['clocks'].items())}; "
                     f"{enable} held at {sdc['cases'].get(enable)}; "
                     f"{len(unknown_ports)} ports and {len(unknown_pins)} pins that the netlist lacks {(unknown_ports + unknown_pins)[:3]}")
    derates = modes["func"][0]["derates"]
    check.report(set(derates) == {"early", "late"}, "SDC derates", f"{derates}")


def check_arcs(check, condition, model, flat, func, tolerances):
    library, templates, cell, pins, supplies = model
    arcs = model_arcs(pins, templates, func["loads"], func["derates"])
    shared = sorted(set(flat) & set(arcs))
    only_flat = sorted(set(flat) - set(arcs))
    only_model = sorted(set(arcs) - set(flat))
    over = [key for key in shared if math.isnan(arcs[key])]
    summary = []
    # setup and hold are read at the tables' own first point; clock to output is interpolated in the load and
    # carries the derate that the top applies to it
    for kinds, tolerance in zip((("setup", "hold"), ("output_max", "output_min")), tolerances):
        keys = [key for key in shared if key[2] in kinds]
        differences = sorted(((abs(arcs[key] - flat[key]), key) for key in keys), reverse=True)
        over += [key for difference, key in differences if difference > tolerance]
        if differences:
            worst, key = differences[0]
            summary.append(f"{len(keys)} {' and '.join(kinds)} arcs, worst {worst * 1000:.2f} ps at {key[0]} {key[2]} {key[3]} "
                           f"(limit {tolerance * 1000:g} ps)")
        else:
            summary.append(f"no {' or '.join(kinds)} arcs")
    check.report(shared and not over and not only_flat and not only_model, f"port arcs at {condition}",
                 "; ".join(summary) + f"; {len(over)} over the limit or not judged {over[:3]}; {len(only_flat)} paths without an arc {only_flat[:3]}, "
                 f"{len(only_model)} arcs without a path {only_model[:3]}")

    match = re.match(r"(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d+)$", condition)
    temperature = float(match.group(3)) * (-1 if match.group(2) else 1)
    voltage = float(f"{match.group(4)}.{match.group(5)}")
    nominal = (float(library["attributes"].get("nom_temperature", "nan")), float(library["attributes"].get("nom_voltage", "nan")))
    check.report(nominal == (temperature, voltage) and library["arguments"][0] == f"{cell['arguments'][0]}_{condition}",
                 f"Liberty conditions at {condition}", f"library {library['arguments'][0]}, {nominal[0]:g} C, {nominal[1]:g} V")


def check_parasitics(check, top, corners, view, wired):
    totals = {}
    for role in ROLE_ORDER:
        condition, _ = corners[role]
        spef = view(f"{top}_{condition}.spef")
        note = {}
        if os.path.isfile(spef + ".rules"):
            for line in open(spef + ".rules"):
                key, _, value = line.strip().rpartition(" ")
                note[key] = value
        rules = note.get("extraction rules", "")
        source = note.get("copied from", "")
        kind = EXTRACTION_KIND[role]
        same = os.path.isfile(source) and os.path.getsize(source) == os.path.getsize(spef) and sha256(source) == sha256(spef)
        check.report(os.path.isfile(rules) and re.search(rf"\.{kind}\.", os.path.basename(rules)) and note.get("corner") == condition and same,
                     f"SPEF rules at {condition}", f"{os.path.basename(rules) or 'none named'}, {kind} expected; "
                     f"{'a copy of' if same else 'differs from'} {source or 'no source named'}")
        design, nets = read_spef(spef)
        uncovered = sorted(wired - set(nets))
        check.report(design == top and not uncovered, f"SPEF nets at {condition}",
                     f"{len(nets)} nets, {len(wired)} nets of the netlist with two pins or more, {len(uncovered)} of them missing {uncovered[:3]}")
        totals[role] = sum(nets.values())
    check.report(totals["slow"] > totals["typical"] > totals["fast"], "SPEF capacitance by corner",
                 ", ".join(f"{corners[role][0]} {totals[role]:.1f} pF" for role in ROLE_ORDER))


def check_scan(check, scan, settings, ports, cells, shift):
    chains = scan["chains"]
    scan_ins = sorted(name for name in ports if name.startswith("scan_in["))
    check.report(len(chains) == len(scan_ins) == int(settings["chains"]) and
                 all(c["scan_in"] == f"scan_in[{c['chain']}]" and c["scan_out"] == f"scan_out[{c['chain']}]" for c in chains),
                 "scan chains", f"{len(chains)} chains, {len(scan_ins)} scan inputs")

    scan_flops = {name for name, master in cells.items() if SCAN_FLOP_CELLS.search(master)}
    listed = [e["instance"] for c in chains for e in c["elements"] if e["kind"] == "flop"]
    lockups = [e["instance"] for c in chains for e in c["elements"] if e["kind"] == "lockup"]
    netlist_lockups = {name for name in cells if name.startswith("scan_lockup_")}
    unknown = [e["instance"] for c in chains for e in c["elements"] if cells.get(e["instance"]) != e["cell"]]
    check.report(len(listed) == len(set(listed)) and set(listed) == scan_flops and set(lockups) == netlist_lockups and not unknown,
                 "scan coverage", f"{len(listed)} flops on the chains, {len(scan_flops)} scan flops in the netlist; "
                 f"{len(lockups)} lockup latches, {len(netlist_lockups)} in the netlist; {len(unknown)} elements of another cell or none")

    lengths = [c["length"] for c in chains]
    counted = [sum(e["kind"] == "flop" for e in c["elements"]) for c in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    check.report(lengths == counted and spread <= float(settings["chain_balance"]), "scan lengths",
                 f"{min(lengths)} to {max(lengths)} flops, {spread:.1%} apart, within {float(settings['chain_balance']):.0%}")

    # a chain passes to another tree only through a lockup latch on the tree it leaves
    faults = []
    for chain in chains:
        elements = chain["elements"]
        flops = [e for e in elements if e["kind"] == "flop"]
        if flops[0]["clock"] != settings["port_clock"] or flops[-1]["clock"] != settings["port_clock"]:
            faults.append(f"chain {chain['chain']} begins or ends off {settings['port_clock']}")
        latches = 0
        for index in range(1, len(elements)):
            before, here = elements[index - 1], elements[index]
            after = elements[index + 1] if index + 1 < len(elements) else None
            if before["kind"] == here["kind"] == "flop" and before["clock"] != here["clock"]:
                faults.append(f"chain {chain['chain']}: {before['instance']} to {here['instance']} without a lockup latch")
            if here["kind"] == "lockup":
                latches += 1
                if before["kind"] != "flop" or here["clock"] != before["clock"] or after is None or after["clock"] == before["clock"]:
                    faults.append(f"chain {chain['chain']}: lockup {here['instance']} not between two trees")
        if latches != chain["lockup_latches"]:
            faults.append(f"chain {chain['chain']}: {latches} lockups listed as {chain['lockup_latches']}")
    check.report(not faults, "scan lockup latches", f"{len(lockups)} latches, each where a chain passes to another tree"
                 + (f"; {faults[:3]}" if faults else ""))

    shift_clocks = {c["name"]: (c["period_ns"], c["port"]) for c in scan["shift_clocks"]}
    enable = scan["scan_enable"]
    check.report(shift_clocks == shift["clocks"] and enable["port"] == settings["enable"] and enable["shift_level"] == shift["cases"].get(enable["port"])
                 and enable["scan_flops"] == len(scan_flops), "scan enable and shift clocks",
                 f"{enable['port']} at {enable['shift_level']} on {enable['scan_flops']} flops and {enable['clock_gates']} clock gates; "
                 + ", ".join(f"{name} {period:g} ns ({1000 / period:g} MHz)" for name, (period, _) in shift_clocks.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--check-tolerance", type=float, required=True, help="largest difference of a setup or hold arc, ns")
    parser.add_argument("--delay-tolerance", type=float, required=True, help="largest difference of a clock-to-output arc, ns")
    parser.add_argument("--corner", action="append", required=True, metavar="ROLE=CONDITION:PORT_TIMING",
                        help="a corner of the views (slow=ss_100C_1v60:port_timing.tsv), once for each")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    top = args.top

    def view(name):
        return os.path.join(args.views, name)

    corners = {}
    for text in args.corner:
        role, rest = text.split("=", 1)
        condition, port_timing = rest.split(":", 1)
        corners[role] = (condition, port_timing)
    if set(corners) != set(ROLE_ORDER):
        raise ValueError(f"expected the corners {', '.join(ROLE_ORDER)}, got {', '.join(corners)}")

    lef = read_lef(view(f"{top}.lef"))
    lef["top"] = top
    pin_layers = sorted({shape[0] for pin in lef["pins"].values() for shape in pin["shapes"]})
    gds, outline = read_gds(args.gds, top, read_layer_map(args.tech), pin_layers)
    module, ports = verilog_ports(view(f"{top}.v"))
    pg_module, pg_ports = verilog_ports(view(f"{top}_pg.v"))
    cells, net_pins = verilog_cells(view(f"{top}.v"))
    pg_cells, _ = verilog_cells(view(f"{top}_pg.v"))
    models = {corners[role][0]: liberty_model(view(f"{top}_{corners[role][0]}.lib")) for role in ROLE_ORDER}
    func = sdc_view(view(f"{top}_func.sdc"))
    shift = sdc_view(view(f"{top}_shift.sdc"))
    labels = {text for layer in gds for text, _, _ in gds[layer]["label"]} - set(SUPPLIES)

    check = Check()
    check_lef(check, lef, settings)
    check_gds(check, lef, gds, outline, settings["pdn"]["horizontal_layer"])
    check_netlists(check, top, ports, pg_module, pg_ports, module, cells, pg_cells)
    check_ports(check, ports, lef, labels, models)
    check_constraints(check, {"func": (func, 0), "shift": (shift, 1)}, ports, cells, settings["scan"]["enable"])
    for role in ROLE_ORDER:
        condition, port_timing = corners[role]
        check_arcs(check, condition, models[condition], read_port_timing(port_timing), func, (args.check_tolerance, args.delay_tolerance))
    wired = {net for net, count in net_pins.items() if count + (net in ports) >= 2}
    check_parasitics(check, top, corners, view, wired)
    check_scan(check, json.load(open(view(f"{top}_scan.json"))), settings["scan"], ports, cells, shift)

    print(f"{check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, AttributeError, json.JSONDecodeError) as error:
        print(f"check_views: error: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
