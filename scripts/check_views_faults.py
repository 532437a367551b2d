#!/usr/bin/env python3
"""Run check_views.py on deliberately wrong copies of the views; each copy must fail on the checks it names."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys


def link_views(source, target, replaced=()):
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        path = os.path.join(target, name)
        if os.path.lexists(path):
            os.remove(path)
        if name not in replaced:
            os.symlink(os.path.abspath(os.path.join(source, name)), path)


def edit(source, target, change):
    text = open(source).read()
    changed = change(text)
    if changed == text:
        raise RuntimeError(f"the change to {os.path.basename(source)} found nothing to change")
    with open(target, "w") as out:
        out.write(changed)


def once(pattern, replacement, every=False):
    def change(text):
        changed, count = re.subn(pattern, replacement, text, count=0 if every else 1, flags=re.M | re.S)
        if not count:
            raise RuntimeError(f"no match for {pattern!r}")
        return changed
    return change


def lef_pin_moved(text):
    def shift(found):
        x0, y0, x1, y1 = (float(v) for v in found.group(2, 3, 4, 5))
        return f"{found.group(1)}{x0 + 0.1:g} {y0:g} {x1 + 0.1:g} {y1:g} ;"
    return once(r"(PIN dec_ready\n.*?RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", shift)(text)


def gds_label_dropped(source, target):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    dropped = 0
    for index in layout.layer_indexes():
        for shape in list(top.shapes(index).each()):
            if shape.is_text() and shape.text_string == "tag_clk":
                top.shapes(index).erase(shape)
                dropped += 1
    if dropped != 1:
        raise RuntimeError(f"{dropped} labels of tag_clk in {source}")
    layout.write(target)


def scan_change(change):
    def apply(text):
        scan = json.loads(text)
        change(scan)
        return json.dumps(scan, indent=1)
    return apply


def drop_flop(scan):
    elements = scan["chains"][3]["elements"]
    del elements[next(i for i in range(10, len(elements) - 1)
                      if all(e["kind"] == "flop" and e["clock"] == elements[i]["clock"] for e in elements[i - 1:i + 2]))]


def drop_lockup(scan):
    chain = scan["chains"][9]
    chain["elements"] = [e for e in chain["elements"] if e["instance"] != "scan_lockup_9_0"]
    chain["lockup_latches"] -= 1


def shift_period(scan):
    scan["shift_clocks"][0]["period_ns"] = 20.0
    scan["shift_clocks"][0]["frequency_mhz"] = 50.0


def renamed_output(scan):
    scan["chains"][4]["scan_out"] = "scan_out[5]"


def spef_net_dropped(source, target):
    with open(source) as lines, open(target, "w") as out:
        skipping = False
        dropped = 0
        for line in lines:
            if line.startswith("*D_NET ") and not dropped:
                skipping = True
                dropped = 1
            if skipping:
                skipping = not line.startswith("*END")
                continue
            out.write(line)


def faults(top, conditions):
    slow, typical, fast = conditions
    lib = {c: f"{top}_{c}.lib" for c in conditions}
    spef = {c: f"{top}_{c}.spef" for c in conditions}
    return [
        ("lef macro", "the LEF macro named limmat_cmb_top", {f"{top}.lef": once(rf"^(MACRO|END|  FOREIGN) {top}\b", rf"\1 {top}_top", every=True)},
         None, {"LEF macro"}),
        ("lef pin moved", "dec_ready's LEF rectangle 0.1 um east", {f"{top}.lef": lef_pin_moved}, None,
         {"LEF pin shapes in the GDS", "GDS pin shapes in the LEF", "GDS pin labels"}),
        ("lef pin layer", "apb_psel's LEF rectangle on met4", {f"{top}.lef": once(r"(PIN apb_psel\n.*?PORT\n\s*LAYER )met3", r"\1met4")}, None,
         {"LEF pins by edge and layer", "LEF pin shapes in the GDS", "GDS pin labels", "GDS pin shapes in the LEF"}),
        ("lef pin renamed", "dec_valid named dec_valid_out in the LEF", {f"{top}.lef": once(r"(PIN|END) dec_valid\n(.*?)END dec_valid\n", r"\1 dec_valid_out\n\2END dec_valid_out\n")},
         None, {"LEF ports", "GDS pin labels"}),
        ("lef supply use", "VGND declared USE POWER", {f"{top}.lef": once(r"(PIN VGND\n.*?USE )GROUND", r"\1POWER")}, None, {"LEF supply pins"}),
        ("lef supply layer", "the first VPWR strap on met4", {f"{top}.lef": once(r"(PIN VPWR\n.*?LAYER )met5( ;\n\s*RECT[^\n]*\n)", r"\1met4\2      LAYER met5 ;\n")},
         None, {"LEF supply pin layers", "LEF pin shapes in the GDS", "GDS pin shapes in the LEF", "supply pins on the grid"}),
        ("lef strap dropped", "the first VGND strap left out of the LEF", {f"{top}.lef": once(r"(PIN VGND\n.*?LAYER met5 ;\n)\s*RECT[^\n]*\n", r"\1")},
         None, {"GDS pin shapes in the LEF", "supply pins on the grid"}),
        ("lef supply pin inward", "the first VGND pin 100 um in from the die's edge",
         {f"{top}.lef": once(r"(PIN VGND\n.*?LAYER met5 ;\n\s*RECT\s+)([\d.]+) ([\d.]+) ([\d.]+)",
                             lambda m: f"{m.group(1)}{float(m.group(2)) + 100:g} {m.group(3)} {float(m.group(4)) + 100:g}")},
         None, {"LEF pin shapes in the GDS", "GDS pin shapes in the LEF", "supply pins on the grid"}),
        ("lef obstruction dropped", "no obstruction on met4", {f"{top}.lef": once(r"    LAYER met4 ;\n\s*RECT[^\n]*\n(?=    LAYER met5)", "")}, None,
         {"LEF obstructions"}),
        ("lef size", "the LEF 1 um wider than the layout", {f"{top}.lef": once(r"SIZE ([\d.]+) BY", lambda m: f"SIZE {float(m.group(1)) + 1:.2f} BY")}, None,
         {"LEF size", "LEF obstructions", "supply pins on the grid"}),
        ("gds label dropped", "the GDS without the label of tag_clk", {}, gds_label_dropped, {"GDS pin labels", "GDS labels"}),
        ("netlist port dropped", "scan_en left out of the power netlist's ports",
         {f"{top}_pg.v": lambda t: once(r"^ input scan_en;\n", "")(once(r"^    scan_en,\n", "")(t))}, None, {"netlists equal in ports"}),
        ("netlist supply dropped", "VGND left out of the power netlist's ports",
         {f"{top}_pg.v": lambda t: once(r"^ inout VGND;\n", "")(once(r"^    VGND,\n", "")(t))}, None, {"power netlist supplies"}),
        ("netlist physical kept", "an antenna diode left in the plain netlist",
         {f"{top}.v": once(r"^endmodule", " sky130_fd_sc_hd__diode_2 ANTENNA_fault (.DIODE(net1));\nendmodule")}, None, {"netlist without physical cells"}),
        ("liberty pin dropped", f"dec_ready left out of the {typical} model",
         {lib[typical]: once(r'    pin\("dec_ready"\) \{.*?\n    \}\n', "")}, None, {f"Liberty ports at {typical}", f"port arcs at {typical}"}),
        ("liberty other corner", f"the {slow} model given as the {fast} one",
         {}, ("copy", lib[fast], lib[slow]), {f"port arcs at {fast}", f"Liberty conditions at {fast}"}),
        ("liberty arc shifted", f"dec_ready's setup 5 ps larger in the {typical} model",
         {lib[typical]: once(r'(pin\("dec_ready"\).*?setup_rising;\n\s*rise_constraint\(\w+\) \{\n values\(")([-\d.]+)',
                             lambda m: f"{m.group(1)}{float(m.group(2)) + 0.005:g}")}, None, {f"port arcs at {typical}"}),
        ("sdc pin unknown", "a reference pin of the func constraints on an instance that the netlist lacks",
         {f"{top}_func.sdc": once(r"-reference_pin \[get_pins \{([^}/]+)/", r"-reference_pin [get_pins {\1_gone/")}, None, {"SDC of func"}),
        ("sdc shift case", "scan_en held at 0 in the shift constraints",
         {f"{top}_shift.sdc": once(r"^set_case_analysis 1 \[get_ports \{scan_en\}\]", "set_case_analysis 0 [get_ports {scan_en}]")}, None,
         {"SDC of shift", "scan enable and shift clocks"}),
        ("sdc derates dropped", "no derate in the func constraints",
         {f"{top}_func.sdc": lambda t: once(r"^set_timing_derate -late 1\.0500\n", "")(once(r"^set_timing_derate -early 0\.9500\n", "")(t))}, None,
         {"SDC derates", f"port arcs at {slow}", f"port arcs at {typical}", f"port arcs at {fast}"}),
        ("spef rules", f"the {slow} parasitics said to come from the nom rules",
         {spef[slow] + ".rules": once(r"\.max\.calibre", ".nom.calibre")}, None, {f"SPEF rules at {slow}"}),
        ("spef net dropped", f"the first net left out of the {fast} parasitics, named as their own source",
         {}, ("write", spef[fast], spef_net_dropped),
         {f"SPEF nets at {fast}"}),
        ("spef corners swapped", f"the min extraction under the {slow} name and the max one under the {fast} name", {}, ("swap", spef[slow], spef[fast]),
         {"SPEF capacitance by corner"}),
        ("scan flop dropped", "a flop left out of chain 3 of the scan description", {f"{top}_scan.json": scan_change(drop_flop)}, None,
         {"scan coverage", "scan lengths"}),
        ("scan lockup dropped", "the first lockup latch left out of chain 9", {f"{top}_scan.json": scan_change(drop_lockup)}, None,
         {"scan coverage", "scan lockup latches"}),
        ("scan output", "chain 4 said to end at scan_out[5]", {f"{top}_scan.json": scan_change(renamed_output)}, None, {"scan chains"}),
        ("scan shift clock", "a 20 ns shift period in the scan description", {f"{top}_scan.json": scan_change(shift_period)}, None,
         {"scan enable and shift clocks"}),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the wrong copies")
    parser.add_argument("--views", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="checks run side by side")
    args, rest = parser.parse_known_args()
    conditions = []
    for index, word in enumerate(rest):
        if word == "--corner":
            conditions.append(rest[index + 1].split("=", 1)[1].split(":", 1)[0])
    if len(conditions) != 3:
        raise RuntimeError(f"expected the slow, typical and fast corners, got {conditions}")

    here = os.path.dirname(os.path.abspath(__file__))
    runs = []
    for name, change, edits, special, expected in faults(args.top, conditions):
        folder = os.path.join(args.work, name.replace(" ", "_"))
        views = os.path.join(folder, "views")
        shutil.rmtree(folder, ignore_errors=True)
        replaced = set(edits)
        if isinstance(special, tuple):
            kind, file, other = special
            replaced |= {file, other, file + ".rules", other + ".rules"} if kind == "swap" else {file, file + ".rules"} if kind == "write" else {file}
        link_views(args.views, views, replaced)
        gds = args.gds
        for file, apply in edits.items():
            edit(os.path.join(args.views, file), os.path.join(views, file), apply)
        if callable(special):
            gds = os.path.join(folder, "final.gds")
            special(args.gds, gds)
        elif special:
            kind, file, other = special
            if kind == "write":
                other(os.path.join(args.views, file), os.path.join(views, file))
                sources = {file: os.path.join(views, file)}
            elif kind == "copy":
                shutil.copy(os.path.join(args.views, other), os.path.join(views, file))
                sources = {}
            else:
                sources = {file: os.path.join(args.views, other), other: os.path.join(args.views, file)}
                for first, second in ((file, other), (other, file)):
                    os.symlink(os.path.abspath(os.path.join(args.views, second)), os.path.join(views, first))
            # the parasitics' note names the wrong copy as its source, so that only the check under test fails
            for spef, source in sources.items():
                note = os.path.join(views, spef + ".rules")
                text = open(os.path.join(args.views, spef + ".rules")).read()
                if os.path.lexists(note):
                    os.remove(note)
                with open(note, "w") as out:
                    out.write(re.sub(r"^copied from .*$", f"copied from {os.path.abspath(source)}", text, flags=re.M))

        command = [sys.executable, os.path.join(here, "check_views.py"), "--top", args.top, "--views", views, "--gds", gds] + rest
        runs.append((name, change, expected, folder, command))

    def run(job):
        name, change, expected, folder, command = job
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(folder, "check.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        misses = {line[6:].split(":", 1)[0] for line in result.stdout.splitlines() if line.startswith("MISS  ")}
        return result.returncode, misses

    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (name, change, expected, _, _), (code, misses) in zip(runs, pool.map(run, runs)):
            caught = code == 1 and misses == expected
            missed += not caught
            print(f"{'caught' if caught else 'MISSED'}  {name}: {change}; exit {code}, failed: {', '.join(sorted(misses)) or 'none'}"
                  + ("" if caught else f"; expected: {', '.join(sorted(expected))}"))
    print(f"{missed} faults not caught as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
