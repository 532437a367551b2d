import os
import re
import sys
import time

import klayout.db as db

KEYS = ("def_file", "top", "tech_file", "lef_files", "gds_files", "out_file")
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


VIA_AFTER_POINT = re.compile(r"\)\s+(?!NEW\b|MASK\b|RECT\b|VIRTUAL\b)([^\s()+;*]+)")


class MergeError(Exception):
    pass


# klayout -rd key=value sets globals, a plain python run takes key=value arguments
def read_arguments():
    given = {key: globals()[key] for key in KEYS if key in globals()}
    for word in sys.argv[1:]:
        key, sign, value = word.partition("=")
        if not sign or key not in KEYS:
            raise MergeError(f"unknown argument {word}, expected key=value with a key of {', '.join(KEYS)}")
        given[key] = value
    missing = [key for key in KEYS if not str(given.get(key, "")).strip()]
    if missing:
        raise MergeError(f"missing arguments: {', '.join(missing)}")
    given["lef_files"] = given["lef_files"].split()
    given["gds_files"] = given["gds_files"].split()
    return given


def check_inputs(arguments):
    paths = [arguments["def_file"], arguments["tech_file"]] + arguments["lef_files"] + arguments["gds_files"]
    absent = [path for path in paths if not os.path.isfile(path)]
    if absent:
        raise MergeError("missing inputs: " + " ".join(absent))


def layout_options(tech_file, lef_files):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    # the .lyt names its LEF files relative to the DEF's folder, and a DEF read away from them loses its vias
    # with only a warning, so the LEFs are given by absolute path and none are picked up beside the DEF
    lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
    lefdef.read_lef_with_def = False
    return options


# names placed as vias in the wiring of the DEF's nets and special nets
def vias_in_wiring(def_file):
    names = set()
    wiring = False
    with open(def_file) as lines:
        for line in lines:
            head = line.lstrip()
            if head.startswith(("NETS", "SPECIALNETS")):
                wiring = True
            elif head.startswith(("END NETS", "END SPECIALNETS")):
                wiring = False
            elif wiring and ")" in line:
                names.update(VIA_AFTER_POINT.findall(line))
    return names


def merge(arguments):
    started = time.time()
    check_inputs(arguments)
    top_name = arguments["top"]

    # routing and vias from the DEF, cell outlines from the LEFs
    layout = db.Layout()
    options = layout_options(arguments["tech_file"], arguments["lef_files"])
    layout.read(arguments["def_file"], options)
    prefix = options.lefdef_config.via_cellname_prefix
    top = layout.cell(top_name)
    if top is None:
        raise MergeError(f"{arguments['def_file']} has no cell {top_name}")
    print(f"write_gds: read {arguments['def_file']} in {time.time() - started:.0f} s")

    # LEF views of the masters make way for their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(prefix):
            cell.clear()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for path in arguments["gds_files"]:
        layout.read(path, gds_options)

    # only what the top uses
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(layout.cell(top_name))
    layout._destroy()

    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    for name in empty:
        print(f"write_gds: cell {name} has no layout")
    if empty:
        raise MergeError(f"{len(empty)} cells have no layout")
    # the reader drops a via that no LEF or the DEF defines with only a warning
    via_cells = {cell.name[len(prefix):] for cell in merged.each_cell() if cell.name.startswith(prefix)}
    lost = sorted(vias_in_wiring(arguments["def_file"]) - via_cells)
    if lost:
        raise MergeError(f"{len(lost)} vias of the wiring are defined in no LEF: {' '.join(lost[:10])}")
    vias = len(via_cells)

    # sky130: the top's wires can end short of a pin drawn on the pin datatype alone, and DRC reads only
    # the drawing datatype, so every pin shape of the top is drawn on both
    copied = 0
    for index in list(merged.layer_indexes()):
        info = merged.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        pins = db.Region(merged_top.shapes(index))
        if pins.is_empty():
            continue
        merged_top.shapes(merged.layer(info.layer, DRAWING_DATATYPE)).insert(pins)
        print(f"write_gds: {pins.count()} pin shapes copied from {info.layer}/{PIN_DATATYPE} to {info.layer}/{DRAWING_DATATYPE}")
        copied += pins.count()

    shapes = sum(cell.shapes(index).size() for cell in merged.each_cell() for index in merged.layer_indexes())
    if shapes == 0:
        raise MergeError("no shapes to write")

    out_file = arguments["out_file"]
    os.makedirs(os.path.dirname(os.path.abspath(out_file)), exist_ok=True)
    partial = out_file + ".part"
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    merged.write(partial, save_options)
    if os.path.getsize(partial) == 0:
        raise MergeError(f"{partial} is empty")
    os.replace(partial, out_file)

    placed = sum(1 for instance in merged_top.each_inst() if not instance.cell.name.startswith(prefix))
    print(f"write_gds: {merged.cells()} cells ({vias} of them vias), {placed} instances and "
          f"{merged_top.child_instances() - placed} vias in {top_name}, {copied} pin shapes copied, {shapes} shapes")
    print(f"write_gds: wrote {out_file} in {time.time() - started:.0f} s")


try:
    merge(read_arguments())
except MergeError as error:
    print(f"write_gds: error: {error}", file=sys.stderr)
    sys.exit(1)
except Exception as error:
    print(f"write_gds: error: {type(error).__name__}: {error}", file=sys.stderr)
    sys.exit(1)
sys.exit(0)
