#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

DESIGN = "windward"
MODES = ["func", "shift"]
CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "rc_scale": 1.12},
    "fast": {"cells": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "rc_scale": 0.88},
}
SRAM_MASTERS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_PIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYERS = ["TopMetal2"]

# Extracted wire capacitance over routed length must stay inside this band, in fF/um. The kit's per-layer figures
# lie between 0.086 (Metal5) and 0.183 (Metal3), and coupling to neighbours adds to them.
WIRE_CAP_BAND = (0.05, 0.5)

# The model's Liberty values have five decimals in ns and its load tables are interpolated, so a port may differ
# from flat timing by this much beyond its share of the derate.
MODEL_ROUNDING_NS = 0.005
UNCONSTRAINED_NS = 1e20

# The written constraints name one reference register for both corners, where the source constraints take the one
# nearest the mean clock arrival of the corner timed, so port slacks may move by the gap between the two registers.
REFERENCE_GAP_NS = 0.005

# The views' SPEF comes from the same extractor, rules and cut resistances as sign-off's, on the same DEF, so the two
# agree exactly. The bound leaves room for rounding in another release of the extractor and is far below what a
# different extractor gives: each engine of the router's own put over 90% of the nets more than 0.5% away.
SIGNOFF_SPEF_TOLERANCE = 0.005
SPEF_HEADER_KEYS = ["*DESIGN", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT",
                    "*R_UNIT", "*L_UNIT"]

# Antenna figures of the abstract are recomputed from the DEF's routing and the cells' LEF. The LEF writes areas with
# six decimals and the cell LEF with four, and the shapes lie on the 1 nm grid, so the two agree to rounding.
ANTENNA_AREA_TOLERANCE_UM2 = 1e-4
# The LEF's cumulative area ratio counts some overlaps of via landings and wires that the merged shapes count once,
# so it reads up to 8.1% above the recomputed ratio (plane_ready, whose wires are short). Below the recomputed ratio
# it would hide charge from the chip's check, so it may fall under it by rounding only.
ANTENNA_RATIO_BAND = (0.99, 1.10)
ANTENNA_AREA_KEYS = ["ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                     "ANTENNAGATEAREA", "ANTENNADIFFAREA"]

# The models leave out the reset paths that only a bound without clock latency times (constraints/windward_models.sdc).
# In func that is every path of both reset pins, so these must have no arc in the model, and flat timing under the
# source constraints must still meet their bounds. In shift only their paths into the other clock are left out, and the
# rest is compared as for any port.
MODEL_NO_ARC = {"func": ["ring_rst_n", "rst_n"]}
MODEL_CUTS_SDC = "windward_models.sdc"


class Findings:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, condition, text):
        self.lines.append(("pass " if condition else "FAIL ") + text)
        if not condition:
            self.failures.append(text)
        return condition

    def note(self, text):
        self.lines.append("     " + text)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def kit_root():
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"


def corner_libraries(corner):
    """The Liberty files that sign-off and the views read: the platform's where it has one, else the kit's."""
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    root = kit_root() / "libs.ref"
    names = [("sg13g2_stdcell", f"sg13g2_stdcell_{CORNERS[corner]['cells']}.lib")]
    names += [("sg13g2_sram", f"{master}_{CORNERS[corner]['sram']}.lib") for master in SRAM_MASTERS]
    files = []
    for library, name in names:
        found = [path for path in (platform / name, root / library / "lib" / name) if path.exists()]
        if not found:
            raise FileNotFoundError(f"no Liberty file {name}")
        files.append(found[0])
    return files


def layout_lef_files():
    """The technology, cell and macro LEFs that the layout was built on: the platform's, and the kit's where the
    platform has no view."""
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    files = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"]
    for master in SRAM_MASTERS:
        found = [path for path in (platform / f"{master}.lef",
                                   kit_root() / "libs.ref" / "sg13g2_sram" / "lef" / f"{master}.lef") if path.exists()]
        if not found:
            raise FileNotFoundError(f"no LEF view of {master}")
        files.append(found[0])
    return files


# LEF
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": defaultdict(list), "layers": set()}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": set(), "antenna": []}
            elif key == "OBS":
                in_obstruction = True
            elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif key == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif key == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif key.startswith("ANTENNA") and pin:
                layer_name = words[words.index("LAYER") + 1] if "LAYER" in words else None
                macro["pins"][pin]["antenna"].append((key, words[1], layer_name))
            elif key == "LAYER":
                layer = words[1]
                macro["layers"].add(layer)
            elif key == "RECT":
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                if in_obstruction:
                    macro["obstructions"][layer].append(box)
                elif pin:
                    macro["pins"][pin]["shapes"].add((layer, box))
    return macro


# DEF
ORIENT_TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path, with_wires=False):
    layout = {"units": 1000, "die": None, "pins": {}, "components": {}, "wire_length": 0.0}
    section = None
    pin = None
    ports = []
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

    def close_pin():
        shapes = set()
        for layer_boxes, (x, y, orient) in ports:
            for layer, (x1, y1, x2, y2) in layer_boxes:
                corners = [ORIENT_TRANSFORMS[orient](a, b) for a, b in ((x1, y1), (x2, y2))]
                xs = sorted(a + x for a, _ in corners)
                ys = sorted(b + y for _, b in corners)
                shapes.add((layer, (xs[0], ys[0], xs[1], ys[1])))
        layout["pins"][pin["name"]]["shapes"] = shapes

    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                if section == "PINS" and pin:
                    close_pin()
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    if pin:
                        close_pin()
                    pin = {"name": unescape(words[1])}
                    ports = []
                    layout["pins"][pin["name"]] = {
                        "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None,
                        "use": words[words.index("USE") + 1] if "USE" in words else None,
                    }
                    pending = []
                if "PORT" in words:
                    pending = []
                if "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                    numbers = [int(value) for value in re.findall(r"-?\d+", line.split(layer, 1)[1])]
                    pending.append((layer, tuple(numbers[:4])))
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in words:
                        place = point.search(line)
                        orient = line[place.end():].split()[0]
                        ports.append((pending, (int(place.group(1)), int(place.group(2)), orient)))
            elif section == "COMPONENTS" and words[0] == "-":
                layout["components"][unescape(words[1])] = words[2]
            elif section == "NETS" and with_wires and ("ROUTED" in words or words[0] == "NEW"):
                body = line.split("RECT")[0]
                last = None
                for match in point.finditer(body):
                    x = last[0] if match.group(1) == "*" else int(match.group(1))
                    y = last[1] if match.group(2) == "*" else int(match.group(2))
                    if last:
                        layout["wire_length"] += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
    layout["wire_length"] /= layout["units"]
    return layout


def check_lef(views, layout, findings):
    lef = read_lef(views / f"{DESIGN}.lef")
    units = layout["units"]
    die = layout["die"]
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    findings.check(lef["size"] == die_size, f"lef: size {lef['size']} against the DEF die {die_size} um")

    lef_names = set(lef["pins"])
    def_names = set(layout["pins"])
    findings.check(lef_names == def_names, f"lef: {len(lef_names)} pins against {len(def_names)} in the DEF"
                   + "".join(f", {name} only in the DEF" for name in sorted(def_names - lef_names)[:10])
                   + "".join(f", {name} only in the LEF" for name in sorted(lef_names - def_names)[:10]))

    # Pins, shifted by the die origin
    wrong = []
    for name in sorted(lef_names & def_names):
        lef_pin = lef["pins"][name]
        def_pin = layout["pins"][name]
        def_shapes = {(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                      for layer, (x1, y1, x2, y2) in def_pin["shapes"]}
        if lef_pin["shapes"] != def_shapes or lef_pin["direction"] != def_pin["direction"] \
                or lef_pin["use"] != def_pin["use"]:
            wrong.append(name)
    findings.check(not wrong, f"lef: {len(lef_names & def_names) - len(wrong)} pins with the DEF's layer, shapes,"
                   f" direction and use" + (f", differ: {' '.join(wrong[:10])}" if wrong else ""))

    signal_layers = defaultdict(int)
    supply = {}
    for name, pin in lef["pins"].items():
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            supply[name] = (pin["use"], layers, len(pin["shapes"]))
        else:
            for layer in layers:
                signal_layers[layer] += 1
    counts = ", ".join(f"{layer} ({count})" for layer, count in sorted(signal_layers.items()))
    findings.check(set(signal_layers) <= set(SIGNAL_PIN_LAYERS), f"lef: signal pins on {counts}")
    uses = sorted(use for use, _, _ in supply.values())
    on_layer = all(layers == {SUPPLY_PIN_LAYER} for _, layers, _ in supply.values())
    shapes = ", ".join(f"{name} {use} on {' '.join(sorted(layers))} ({count} shapes)"
                       for name, (use, layers, count) in sorted(supply.items()))
    findings.check(uses == ["GROUND", "POWER"] and on_layer, f"lef: supply pins {shapes}")

    # Obstructions
    full = (0, 0, die[2] - die[0], die[3] - die[1])
    covered = [layer for layer in BLOCK_LAYERS if full in lef["obstructions"].get(layer, [])]
    findings.check(covered == BLOCK_LAYERS, f"lef: obstructions over the whole die on {' '.join(covered)}")
    findings.check(not (lef["layers"] & set(CHIP_LAYERS)), f"lef: nothing on {' '.join(CHIP_LAYERS)}")
    return lef


# GDS
def read_layer_map():
    numbers = {}
    with open(kit_root() / "libs.tech" / "klayout" / "tech" / "sg13g2.map") as text:
        for line in text:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            if words[0] == "NAME" and words[1].endswith("/PIN"):
                numbers[(words[1][:-4], "label")] = (int(words[2]), int(words[3]))
            elif words[1] == "PIN,LEFPIN":
                numbers[(words[0], "pin")] = (int(words[2]), int(words[3]))
            elif words[0] == "DIEAREA":
                numbers[("die", "boundary")] = (int(words[2]), int(words[3]))
    return numbers


def check_gds(views, lef, findings):
    import klayout.db as db

    numbers = read_layer_map()
    layout = db.Layout()
    layout.read(str(views / f"{DESIGN}.gds"))
    scale = round(0.001 / layout.dbu)
    tops = [cell.name for cell in layout.top_cells()]
    if not findings.check(tops == [DESIGN], f"gds: top cells {' '.join(tops)}"):
        return
    top = layout.top_cell()

    boundary = layout.find_layer(*numbers[("die", "boundary")])
    boxes = [shape.box for shape in top.shapes(boundary).each()] if boundary is not None else []
    size = (lef["size"][0], lef["size"][1])
    found = [(box.width() * layout.dbu, box.height() * layout.dbu) for box in boxes]
    findings.check(len(found) == 1 and all(math.isclose(a, b, abs_tol=1e-6) for a, b in zip(found[0], size)),
                   f"gds: boundary {found} against the LEF size {size} um")

    # Labels and pin shapes of every LEF pin
    labels = defaultdict(list)
    for (layer_name, kind), (number, datatype) in numbers.items():
        if kind != "label":
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels[shape.text_string].append((layer_name, shape.text_pos.x // scale, shape.text_pos.y // scale))
    pin_regions = {}
    for (layer_name, kind), (number, datatype) in numbers.items():
        index = layout.find_layer(number, datatype) if kind == "pin" else None
        if index is not None:
            pin_regions[layer_name] = db.Region(top.shapes(index)).merged()

    missing_label = []
    misplaced_label = []
    uncovered = []
    for name, pin in lef["pins"].items():
        own = labels.get(name, [])
        if not own:
            missing_label.append(name)
        elif not any(layer == shape_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                     for layer, x, y in own for shape_layer, box in pin["shapes"]):
            misplaced_label.append(name)
        for layer, box in pin["shapes"]:
            shape = db.Region(db.Box(*(value * scale for value in box)))
            if not (shape - pin_regions.get(layer, db.Region())).is_empty():
                uncovered.append(name)
                break
    extra = sorted(set(labels) - set(lef["pins"]))
    findings.check(not missing_label and not misplaced_label and not extra,
                   f"gds: {len(lef['pins']) - len(missing_label) - len(misplaced_label)} of {len(lef['pins'])} LEF pins"
                   f" labelled on their own shapes" + "".join(
                       f", {text}: {' '.join(names[:10])}" for text, names in
                       (("no label", missing_label), ("label off the pin", misplaced_label), ("label of no pin", extra))
                       if names))
    findings.check(not uncovered, f"gds: pin shapes cover every LEF pin shape"
                   + (f", not: {' '.join(uncovered[:10])}" if uncovered else ""))


# NETLIST
def verilog_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def bits(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width[1:-1].split(":"))
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def read_netlist(path):
    text = Path(path).read_text()
    header = re.search(r"^module\s+(\S+)\s*\(.*?\);", text, re.S | re.M)
    body = text[header.end():]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            for bit in bits(name, width):
                ports[bit] = direction
    nets = defaultdict(int)
    for width, name in re.findall(r"^\s*wire\s+(\[\d+:\d+\])?\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
        for bit in bits(verilog_name(name), width):
            nets[bit] += 0
    for name in ports:
        nets[name] += 1
    instances = {}
    for master, instance, connections in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", body, re.M | re.S):
        instances[verilog_name(instance)] = master
        for net in re.findall(r"\.\w+\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]+)\s*\)", connections):
            for member in net.strip("{}").split(","):
                nets[verilog_name(member)] += 1
    return {"module": header.group(1), "ports": ports, "nets": nets, "instances": instances}


def check_netlist(views, layout, findings):
    netlist = read_netlist(views / f"{DESIGN}.v")
    findings.check(netlist["module"] == DESIGN, f"netlist: module {netlist['module']}")
    def_ports = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    findings.check(set(netlist["ports"]) == def_ports,
                   f"netlist: {len(netlist['ports'])} port bits against {len(def_ports)} signal pins in the DEF")
    wrong = [name for name, master in netlist["instances"].items() if layout["components"].get(name) != master]
    physical = [name for name in layout["components"] if name not in netlist["instances"]]
    physical_masters = sorted({layout["components"][name] for name in physical})
    findings.check(not wrong, f"netlist: {len(netlist['instances']) - len(wrong)} of {len(netlist['instances'])}"
                   f" instances placed in the DEF with the same cell"
                   + (f", not: {' '.join(wrong[:10])}" if wrong else ""))
    findings.check(all(re.match(r"sg13g2_(fill|decap|antennanp)", master) for master in physical_masters),
                   f"netlist: {len(physical)} DEF cells outside the netlist are fill or antenna cells"
                   f" ({' '.join(physical_masters)})")
    return netlist


# SPEF
def read_spef(path):
    spef = {"names": {}, "ports": {}, "nets": {}, "c_unit": None, "header": {}}
    section = None
    net = None
    with open(path) as text:
        for line in text:
            if section is None and not spef["names"] and line.startswith("*"):
                words = line.split(None, 1)
                if words[0] in SPEF_HEADER_KEYS:
                    spef["header"][words[0]] = " ".join(words[1].split())
            if line.startswith("*C_UNIT"):
                words = line.split()
                spef["c_unit"] = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = unescape(spef["names"].get(words[1], words[1]))
                spef["nets"][net] = {"cap": float(words[2]), "pins": 0, "res": 0.0}
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*END"):
                section = None
            elif section == "names" and line.startswith("*"):
                key, value = line.split(None, 1)
                spef["names"][key] = value.strip()
            elif section == "ports" and line.strip():
                words = line.split()
                spef["ports"][unescape(spef["names"].get(words[0], words[0]))] = words[1]
            elif section == "conn" and (line.startswith("*P") or line.startswith("*I")):
                spef["nets"][net]["pins"] += 1
            elif section == "res" and line.strip():
                spef["nets"][net]["res"] += float(line.split()[3])
    return spef


def compare_signoff_spef(corner, view, path, findings):
    """Each net's capacitance and resistance in the view against sign-off's SPEF of the same corner."""
    if not path.is_file():
        findings.check(False, f"spef {corner}: sign-off's SPEF {path} is missing")
        return
    signoff = read_spef(path)
    scale = CORNERS[corner]["rc_scale"]
    header_differs = [f"{key} {view['header'].get(key)} against {signoff['header'].get(key)}"
                      for key in SPEF_HEADER_KEYS if view["header"].get(key) != signoff["header"].get(key)]
    units = [unit for unit in (1e-12, 1e-15) if math.isclose(signoff["c_unit"] or 0, scale * unit, rel_tol=1e-9)]
    findings.check(not header_differs and units,
                   f"spef {corner}: header of {path} as the view's, capacitance unit"
                   f" {signoff['header'].get('*C_UNIT')} for an RC scale of {scale}"
                   + (f", differ: {'; '.join(header_differs)}" if header_differs else "")
                   + ("" if units else ", which is not this corner's scale"))

    view_nets = view["nets"]
    signoff_nets = signoff["nets"]
    missing = sorted(set(signoff_nets) - set(view_nets))
    extra = sorted(set(view_nets) - set(signoff_nets))
    common = set(view_nets) & set(signoff_nets)
    view_total = sum(view_nets[name]["cap"] for name in view_nets) * view["c_unit"]
    signoff_total = sum(signoff_nets[name]["cap"] for name in signoff_nets) * signoff["c_unit"]
    total_gap = view_total / signoff_total - 1

    def gap(a, b):
        return abs(a - b) / b if b else abs(a - b)

    cap_gaps = {name: gap(view_nets[name]["cap"] * view["c_unit"], signoff_nets[name]["cap"] * signoff["c_unit"])
                for name in common}
    res_gaps = {name: gap(view_nets[name]["res"], signoff_nets[name]["res"]) for name in common}
    off = sorted((name for name in common if max(cap_gaps[name], res_gaps[name]) > SIGNOFF_SPEF_TOLERANCE),
                 key=lambda name: -max(cap_gaps[name], res_gaps[name]))

    def largest(gaps, kind):
        if not gaps:
            return f"none in {kind}, as no net is shared"
        name = max(gaps, key=gaps.get)
        return f"{gaps[name]:.3%} in {kind}" + (f" ({name})" if gaps[name] > 0 else "")

    findings.check(common and not missing and not extra and abs(total_gap) <= SIGNOFF_SPEF_TOLERANCE and not off,
                   f"spef {corner}: against sign-off's {len(signoff_nets)} nets, total {view_total * 1e12:.2f} pF"
                   f" against {signoff_total * 1e12:.2f} pF ({total_gap:+.3%}), largest net differences"
                   f" {largest(cap_gaps, 'capacitance')} and {largest(res_gaps, 'resistance')},"
                   f" bound {SIGNOFF_SPEF_TOLERANCE:.1%}"
                   + (f", {len(off)} nets beyond it: {' '.join(off[:10])}" if off else "")
                   + (f", missing: {' '.join(missing[:10])}" if missing else "")
                   + (f", not in sign-off's: {' '.join(extra[:10])}" if extra else ""))


def check_spef(views, netlist, layout, signoff_dir, findings):
    totals = {}
    port_directions = {"input": "I", "output": "O", "inout": "B"}
    for corner in CORNERS:
        spef = read_spef(views / f"{DESIGN}_{corner}.spef")
        if signoff_dir:
            compare_signoff_spef(corner, spef, signoff_dir / f"{CORNERS[corner]['cells']}.spef", findings)
        else:
            findings.note(f"spef {corner}: no sign-off parasitics folder given, so not compared with sign-off's")
        ports = {name: port_directions[direction] for name, direction in netlist["ports"].items()}
        findings.check(spef["ports"] == ports, f"spef {corner}: {len(spef['ports'])} ports against"
                       f" {len(ports)} in the netlist, same directions")
        connected = {name for name, count in netlist["nets"].items() if count >= 2}
        missing = sorted(connected - set(spef["nets"]))
        unknown = sorted(set(spef["nets"]) - set(netlist["nets"]))
        findings.check(not missing and not unknown,
                       f"spef {corner}: {len(connected) - len(missing)} of {len(connected)} netlist nets with two or"
                       f" more pins have a D_NET" + (f", missing: {' '.join(missing[:10])}" if missing else "")
                       + (f", not in the netlist: {' '.join(unknown[:10])}" if unknown else ""))
        pin_mismatch = [name for name, data in spef["nets"].items()
                        if name in netlist["nets"] and data["pins"] != netlist["nets"][name]]
        findings.check(not pin_mismatch, f"spef {corner}: every D_NET connects as many pins as the netlist net"
                       + (f", not: {' '.join(pin_mismatch[:10])}" if pin_mismatch else ""))
        caps = [data["cap"] * spef["c_unit"] for data in spef["nets"].values()]
        total = sum(caps)
        totals[corner] = total
        per_length = total * 1e15 / layout["wire_length"]
        findings.check(min(caps) >= 0 and WIRE_CAP_BAND[0] <= per_length <= WIRE_CAP_BAND[1],
                       f"spef {corner}: {total * 1e12:.1f} pF on {layout['wire_length'] / 1000:.1f} mm of routed"
                       f" wire, {per_length:.3f} fF/um, largest net {max(caps) * 1e12:.3f} pF")
    ratio = totals["fast"] / totals["slow"]
    expected = CORNERS["fast"]["rc_scale"] / CORNERS["slow"]["rc_scale"]
    findings.check(math.isclose(ratio, expected, rel_tol=1e-3),
                   f"spef: fast over slow capacitance {ratio:.4f}, corner scales give {expected:.4f}")

# ANTENNA
def nanometres(value):
    return round(float(value) * 1000)


def read_technology(path):
    technology = {"order": [], "layers": {}, "vias": {}}
    layer = via = via_layer = rule = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0].upper()
            if via:
                if key == "LAYER":
                    via_layer = words[1]
                elif key == "RECT":
                    technology["vias"][via].append((via_layer, tuple(nanometres(value) for value in words[1:5])))
                elif key == "END":
                    via = None
            elif rule:
                if key == "END" and words[1:2] == [rule]:
                    rule = None
            elif layer:
                info = technology["layers"][layer]
                if key == "END" and words[1:2] == [layer]:
                    layer = None
                elif key == "TYPE":
                    info["type"] = words[1]
                elif key == "WIDTH" and len(words) == 2:
                    info["width"] = nanometres(words[1])
                elif key == "THICKNESS":
                    info["thickness"] = float(words[1])
                elif key.startswith("ANTENNA"):
                    info["rules"][key] = words[1:]
            elif key == "VIARULE":
                rule = words[1]
            elif key == "VIA":
                via = words[1]
                technology["vias"][via] = []
            elif key == "LAYER" and len(words) == 2 and words[1] not in technology["layers"]:
                layer = words[1]
                technology["order"].append(layer)
                technology["layers"][layer] = {"type": None, "width": None, "thickness": 0.0, "rules": {}}
    order = technology["order"]
    technology["metals"] = [name for name in order if technology["layers"][name]["type"] == "ROUTING"]
    technology["cuts"] = {name: (order[index - 1], order[index + 1]) for index, name in enumerate(order)
                          if technology["layers"][name]["type"] == "CUT" and 0 < index < len(order) - 1}
    return technology


def read_cells(paths):
    cells = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif key == "END" and words[1:2] == [macro]:
                    macro = None
                elif key == "SIZE":
                    cells[macro]["size"] = (nanometres(words[1]), nanometres(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = {"direction": None, "gate": 0.0, "diff": 0.0, "shapes": []}
                elif pin and key == "END" and words[1:2] == [pin]:
                    pin = None
                elif pin and key == "DIRECTION":
                    cells[macro]["pins"][pin]["direction"] = words[1]
                elif pin and key == "ANTENNAGATEAREA":
                    cells[macro]["pins"][pin]["gate"] += float(words[1])
                elif pin and key == "ANTENNADIFFAREA":
                    cells[macro]["pins"][pin]["diff"] += float(words[1])
                elif pin and key == "LAYER":
                    layer = words[1]
                elif pin and key == "RECT":
                    cells[macro]["pins"][pin]["shapes"].append(
                        (layer, tuple(nanometres(value) for value in words[1:5])))
    return cells


def read_port_nets(path):
    """Placement of every component, widths of the non-default rules, and the text of every net that has a pin."""
    components = {}
    rules = defaultdict(dict)
    nets = {}
    section = None
    rule = None
    lines = None
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NONDEFAULTRULES", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS":
                match = placement.match(line)
                if match:
                    components[unescape(match.group(1))] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                                            match.group(5))
            elif section == "NONDEFAULTRULES":
                if words[0] == "-":
                    rule = words[1]
                elif "LAYER" in words and "WIDTH" in words:
                    rules[rule][words[words.index("LAYER") + 1]] = int(words[words.index("WIDTH") + 1])
            elif section == "NETS":
                if words[0] == "-":
                    lines = [line] if "( PIN " in line else None
                elif lines is not None:
                    lines.append(line)
                if lines is not None and line.rstrip().endswith(";"):
                    nets[unescape(lines[0].split()[1])] = " ".join(lines)
                    lines = None
    return components, rules, nets


def net_routing(text, technology, rules):
    """Terminals and shapes by layer of one DEF net: wires with their extensions, patches and via shapes."""
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    terminals = []
    index = 2
    while tokens[index] == "(":
        terminals.append((unescape(tokens[index + 1]), tokens[index + 2]))
        index += 4
    rule = None
    shapes = defaultdict(list)
    layers = technology["layers"]
    while tokens[index] != ";":
        if tokens[index] == "+" and tokens[index + 1] == "NONDEFAULTRULE":
            rule = tokens[index + 2]
        if not (tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER")):
            index += 1
            continue
        index += 2
        while True:
            layer = tokens[index]
            index += 1
            taper = False
            last = None
            last_extension = None
            while tokens[index] not in ("NEW", "+", ";"):
                token = tokens[index]
                width = layers[layer]["width"] if taper or rule is None else rules[rule].get(layer, layers[layer]["width"])
                if token == "TAPER":
                    taper = True
                    index += 1
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    index = end + 1
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else width // 2
                    if last is not None:
                        ends = sorted([(last, last_extension), ((x, y), extension)])
                        (start, start_extension), (stop, stop_extension) = ends
                        if start[1] == stop[1]:
                            shapes[layer].append((start[0] - start_extension, y - width // 2,
                                                  stop[0] + stop_extension, y + width // 2))
                        elif start[0] == stop[0]:
                            shapes[layer].append((x - width // 2, start[1] - start_extension,
                                                  x + width // 2, stop[1] + stop_extension))
                        else:
                            raise ValueError(f"diagonal wire in {text.split()[1]}")
                    last = (x, y)
                    last_extension = extension
                elif token == "RECT":
                    end = tokens.index(")", index)
                    offsets = [int(value) for value in tokens[index + 2:end]]
                    index = end + 1
                    shapes[layer].append((last[0] + offsets[0], last[1] + offsets[1],
                                          last[0] + offsets[2], last[1] + offsets[3]))
                elif token == "VIRTUAL":
                    raise ValueError(f"virtual wire in {text.split()[1]}")
                else:
                    if token not in technology["vias"]:
                        raise ValueError(f"via {token} of {text.split()[1]} is not in the technology LEF")
                    metals = []
                    for via_layer, (x1, y1, x2, y2) in technology["vias"][token]:
                        shapes[via_layer].append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                        if layers[via_layer]["type"] == "ROUTING" and via_layer != layer:
                            metals.append(via_layer)
                    layer = metals[0] if metals else layer
                    index += 1
            if tokens[index] != "NEW":
                break
            index += 1
    return terminals, shapes


def placed_box(box, origin, orient, size):
    x1, y1, x2, y2 = box
    width, height = size
    corners = {"N": ((x1, y1), (x2, y2)), "FS": ((x1, height - y1), (x2, height - y2)),
               "S": ((width - x1, height - y1), (width - x2, height - y2)),
               "FN": ((width - x1, y1), (width - x2, y2))}[orient]
    xs = sorted(x for x, _ in corners)
    ys = sorted(y for _, y in corners)
    return (xs[0] + origin[0], ys[0] + origin[1], xs[1] + origin[0], ys[1] + origin[1])


def port_antenna(port_shapes, terminals, shapes, technology, cells, components):
    """Antenna figures of one pin as its layout gives them.

    Metal is taken layer by layer, as it is made: at the step of a metal layer, the layers up to it and the cuts
    between them conduct. A figure of the pin's own side counts what is joined to the pin at the step of its layer,
    less the pin shape itself, and a gate or diffusion counts on the first layer at which it joins the pin."""
    import klayout.db as db

    layers = technology["layers"]
    metals = technology["metals"]
    level = {name: index for index, name in enumerate(metals)}
    nodes = []
    for layer in metals:
        if shapes.get(layer):
            for polygon in db.Region([db.Box(*box) for box in shapes[layer]]).merged().each():
                nodes.append((layer, db.Region(polygon), None))
    ports = []
    for layer, box in port_shapes:
        ports.append(len(nodes))
        nodes.append((layer, db.Region(db.Box(*box)), "port"))
    for instance, pin in terminals:
        if instance == "PIN":
            continue
        master, origin, orient = components[instance]
        cell = cells[master]
        for layer, box in cell["pins"][pin]["shapes"]:
            nodes.append((layer, db.Region(db.Box(*placed_box(box, origin, orient, cell["size"]))),
                          (instance, pin, cell["pins"][pin])))

    by_layer = defaultdict(list)
    for index, (layer, _, _) in enumerate(nodes):
        by_layer[layer].append(index)
    joins = []
    for layer, members in by_layer.items():
        for position, first in enumerate(members):
            for second in members[position + 1:]:
                if (nodes[first][2] or nodes[second][2]) and not nodes[first][1].interacting(nodes[second][1]).is_empty():
                    joins.append((first, second, level[layer]))
    cuts = []
    for cut, (below, above) in technology["cuts"].items():
        for box in shapes.get(cut, []):
            region = db.Region(db.Box(*box))
            under = [index for index in by_layer.get(below, []) if not nodes[index][1].interacting(region).is_empty()]
            over = [index for index in by_layer.get(above, []) if not nodes[index][1].interacting(region).is_empty()]
            cuts.append((cut, box, under))
            joins += [(first, second, level[above]) for first in under for second in over]

    pin_layer = nodes[ports[0]][0]
    pin_region = db.Region()
    for index in ports:
        pin_region += nodes[index][1]
    figures = defaultdict(float)
    ratios = {}
    cumulative = defaultdict(float)
    joined = set()
    for step, layer in enumerate(metals):
        parent = list(range(len(nodes)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for first, second, made in joins:
            if made <= step:
                parent[root(first)] = root(second)
        pin_root = root(ports[0])

        # Cumulative ratio of each gate, and its value where the gate has joined the pin
        metal_of = defaultdict(db.Region)
        gates_of = defaultdict(dict)
        for index, (node_layer, region, terminal) in enumerate(nodes):
            if terminal is None and node_layer == layer:
                metal_of[root(index)] += region
            elif terminal not in (None, "port") and terminal[2]["gate"] and terminal[2]["direction"] != "OUTPUT":
                gates_of[root(index)][terminal[:2]] = terminal[2]["gate"]
        for group, gates in gates_of.items():
            area = metal_of[group].merged().area() / 1e6 if group in metal_of else 0.0
            for gate in gates:
                cumulative[gate] += area / sum(gates.values())
                if group == pin_root and step >= level.get(pin_layer, 0):
                    ratios[layer] = max(ratios.get(layer, 0.0), cumulative[gate])

        if step < level[pin_layer]:
            continue
        outside = (metal_of[pin_root] - pin_region).merged() if pin_root in metal_of else db.Region()
        if not outside.is_empty():
            figures[("ANTENNAPARTIALMETALAREA", layer)] = outside.area() / 1e6
            figures[("ANTENNAPARTIALMETALSIDEAREA", layer)] = outside.perimeter() / 1e3 * layers[layer]["thickness"]
        for cut, box, under in cuts:
            if technology["cuts"][cut][0] == layer and any(root(index) == pin_root for index in under):
                figures[("ANTENNAPARTIALCUTAREA", cut)] += (box[2] - box[0]) * (box[3] - box[1]) / 1e6
        for index, (_, _, terminal) in enumerate(nodes):
            if terminal in (None, "port") or terminal[:2] in joined or root(index) != pin_root:
                continue
            joined.add(terminal[:2])
            if terminal[2]["gate"] and terminal[2]["direction"] != "OUTPUT":
                figures[("ANTENNAGATEAREA", layer)] += terminal[2]["gate"]
            if terminal[2]["diff"]:
                figures[("ANTENNADIFFAREA", layer)] += terminal[2]["diff"]
    unjoined = sorted({(instance, pin) for instance, pin in terminals if instance != "PIN"} - joined)
    return dict(figures), ratios, unjoined


def piecewise(points, value):
    numbers = [float(word) for word in points if word not in ("PWL", "(", ")")]
    pairs = list(zip(numbers[0::2], numbers[1::2]))
    for (x1, y1), (x2, y2) in zip(pairs, pairs[1:]):
        if value <= x2:
            return y1 + (y2 - y1) * (max(value, x1) - x1) / (x2 - x1)
    return pairs[-1][1]


def check_antenna(views, def_file, layout, findings):
    lef_files = layout_lef_files()
    technology = read_technology(lef_files[0])
    cells = read_cells(lef_files[1:])
    lef = read_lef(views / f"{DESIGN}.lef")
    components, rules, nets = read_port_nets(def_file)
    net_of = {}
    for text in nets.values():
        terminals, shapes = net_routing(text, technology, rules)
        for instance, pin in terminals:
            if instance == "PIN":
                net_of[pin] = (terminals, shapes)

    signal_pins = sorted(name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND"))
    missing = []
    differ = []
    unjoined = []
    ratio_off = []
    ratios_seen = []
    largest_gap = 0.0
    counts = defaultdict(int)
    allowances = []
    for name in signal_pins:
        entries = lef["pins"][name]["antenna"]
        stated = defaultdict(float)
        for key, value, layer in entries:
            if key in ANTENNA_AREA_KEYS:
                stated[(key, layer)] += float(value)
        keys = {key for key, _, _ in entries}
        if name in net_of:
            terminals, shapes = net_of[name]
            figures, ratios, open_terminals = port_antenna(sorted(layout["pins"][name]["shapes"]), terminals, shapes,
                                                           technology, cells, components)
            unjoined += [f"{name} {instance}/{pin}" for instance, pin in open_terminals]
        else:
            figures, ratios = {}, {}

        # Figures that the kit's rules need
        gate = sum(value for (key, _), value in figures.items() if key == "ANTENNAGATEAREA")
        diff = sum(value for (key, _), value in figures.items() if key == "ANTENNADIFFAREA")
        needed = {key for key, _ in figures}
        if gate:
            needed |= {"ANTENNAMODEL", "ANTENNAMAXAREACAR"}
            counts["gate"] += 1
        counts["diff"] += bool(diff)
        counts["partial"] += any(key == "ANTENNAPARTIALMETALAREA" for key, _ in figures)
        missing += [f"{name} {key}" for key in sorted(needed - keys)]

        for item in sorted(set(figures) | set(stated)):
            gap = abs(figures.get(item, 0.0) - stated.get(item, 0.0))
            if item not in figures or item not in stated or gap > ANTENNA_AREA_TOLERANCE_UM2:
                differ.append(f"{name} {item[0]} {item[1]} LEF {stated.get(item, 'none')} layout"
                              f" {round(figures[item], 6) if item in figures else 'none'}")
            else:
                largest_gap = max(largest_gap, gap)

        for key, value, layer in entries:
            if key != "ANTENNAMAXAREACAR":
                continue
            if layer not in ratios:
                ratio_off.append(f"{name} {layer} has no gate joined in the layout")
                continue
            share = float(value) / ratios[layer]
            ratios_seen.append((share, name))
            if not ANTENNA_RATIO_BAND[0] <= share <= ANTENNA_RATIO_BAND[1]:
                ratio_off.append(f"{name} {value} on {layer} against {ratios[layer]:.3f}")
            rule = technology["layers"][layer]["rules"]
            limit = float(rule["ANTENNACUMAREARATIO"][0])
            if diff and "ANTENNACUMDIFFAREARATIO" in rule:
                limit = piecewise(rule["ANTENNACUMDIFFAREARATIO"], diff)
            allowances.append(((limit - float(value)) * gate, name, float(value), limit, layer))

    findings.check(not missing, f"antenna: {len(signal_pins)} signal pins, {counts['gate']} reach gates and have"
                   f" ANTENNAGATEAREA, ANTENNAMODEL and ANTENNAMAXAREACAR, {counts['diff']} reach diffusion and"
                   f" have ANTENNADIFFAREA, {counts['partial']} have metal beyond the pin and its partial areas"
                   + (f", missing: {'; '.join(missing[:10])}" if missing else ""))
    findings.check(not differ and not unjoined,
                   f"antenna: partial metal, side and cut areas and gate and diffusion areas agree with the DEF"
                   f" on every pin and layer, largest difference {largest_gap:.2g} um2 (bound"
                   f" {ANTENNA_AREA_TOLERANCE_UM2:g})" + (f", differ: {'; '.join(differ[:10])}" if differ else "")
                   + (f", cell pins not joined by the routing: {' '.join(unjoined[:10])}" if unjoined else ""))
    ratios_seen.sort()
    spread = (f"from {ratios_seen[0][0]:.3f} ({ratios_seen[0][1]}) to {ratios_seen[-1][0]:.3f}"
              f" ({ratios_seen[-1][1]}) of it" if ratios_seen else "none")
    findings.check(ratios_seen and not ratio_off,
                   f"antenna: ANTENNAMAXAREACAR of {len(ratios_seen)} pins against the ratio recomputed from the DEF,"
                   f" {spread}, band {ANTENNA_RATIO_BAND[0]} to {ANTENNA_RATIO_BAND[1]}"
                   + (f", off: {'; '.join(ratio_off[:10])}" if ratio_off else ""))
    findings.note("antenna: ANTENNAMAXSIDEAREACAR and ANTENNAMAXCUTCAR are not compared, because the kit has no side"
                  " area rule and its cut rule is not cumulative")
    allowances.sort()
    if allowances:
        findings.note("antenna: chip metal that each pin takes before the kit's cumulative ratio is reached, least: "
                      + "; ".join(f"{name} {room:.2f} um2 ({ratio:.1f} of {limit:.0f} on {layer})"
                                  for room, name, ratio, limit, layer in allowances[:5]))


# TIMING MODELS
def model_constraints(constraints, work):
    # The black box has no registers, so its port delays can only count from the clock port, and the flat run that it
    # is compared with counts from there too. Neither has a driving cell, as the models were written without one.
    folder = work / "sdc_model"
    folder.mkdir(parents=True, exist_ok=True)
    for source in Path(constraints).glob(f"{DESIGN}_*.sdc"):
        text = re.sub(r"^\s*set_driving_cell\b.*\n", "", source.read_text(), flags=re.M)
        text = re.sub(r"\[at_mean_arrival\s+(\S+)\]", r"[list -clock \1]", text)
        (folder / source.name).write_text(text)
    return folder


def run_sta(libraries, netlist, top, spef, sdc, out, underated, model_mode="", model_sdc=""):
    out.mkdir(parents=True, exist_ok=True)
    for old in ("derated.txt", "underated.txt"):
        (out / old).unlink(missing_ok=True)
    environment = dict(os.environ, READBACK_LIBERTY=" ".join(str(path) for path in libraries),
                       READBACK_NETLIST=str(netlist), READBACK_TOP=top, READBACK_SPEF=str(spef or ""),
                       READBACK_SDC=str(sdc), READBACK_OUT=str(out), READBACK_UNDERATED="1" if underated else "0",
                       READBACK_MODEL_MODE=model_mode, READBACK_MODEL_SDC=str(model_sdc))
    script = Path(__file__).with_name("readback_timing.tcl")
    with open(out / "sta.log", "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                                stdout=log, stderr=subprocess.STDOUT)
    log_text = (out / "sta.log").read_text()
    errors = [line for line in log_text.splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or not (out / "derated.txt").exists():
        raise RuntimeError(f"sta failed in {out}: {(errors or ['exit ' + str(result.returncode)])[0]}")
    warnings = [line for line in log_text.splitlines() if line.startswith("Warning")]
    return warnings


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        name, direction, setup, hold = line.split()
        slacks[name] = (direction, float(setup), float(hold))
    return slacks


def write_wrapper(netlist, path):
    buses = defaultdict(list)
    for name, direction in netlist["ports"].items():
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses[base].append((bit, direction))
    lines = [f"module {DESIGN}_black_box ({', '.join(sorted(buses))});"]
    for base, bits in sorted(buses.items()):
        width = f"[{max(bit for bit, _ in bits)}:{min(bit for bit, _ in bits)}] " if bits[0][0] is not None else ""
        lines.append(f"  {bits[0][1]} {width}{base};")
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{base}({base})' for base in sorted(buses))});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def compare_ports(flat, underated, model, mode, corner, findings, table):
    worst = {}
    off = []
    for name in sorted(flat):
        if name == "@worst":
            continue
        direction = flat[name][0]
        for column, kind in ((1, "setup"), (2, "hold")):
            reference = flat[name][column]
            without_derate = underated[name][column]
            estimate = model.get(name, (None, math.inf, math.inf))[column]
            if reference >= UNCONSTRAINED_NS and estimate >= UNCONSTRAINED_NS:
                continue
            if reference >= UNCONSTRAINED_NS or estimate >= UNCONSTRAINED_NS:
                off.append(f"{name} {kind} constrained on one side only")
                continue
            difference = estimate - reference
            derate = abs(reference - without_derate)
            table.append(f"{mode:<6}{corner:<6}{name:<22}{direction:<8}{kind:<7}{reference:9.3f}{estimate:9.3f}"
                         f"{difference:9.3f}{derate:9.3f}")
            group = (direction, kind)
            if group not in worst or abs(difference) > abs(worst[group][1]):
                worst[group] = (name, difference, derate)
            if abs(difference) <= derate + MODEL_ROUNDING_NS:
                continue
            off.append(f"{name} {kind} {difference:+.3f} ns against a derate share of {derate:.3f} ns")
    summary = ", ".join(f"{direction} {kind} {name} {difference:+.3f} (derate {derate:.3f})"
                        for (direction, kind), (name, difference, derate) in sorted(worst.items()))
    beyond = f"; beyond the derate: {'; '.join(off[:10])}" if off else ""
    more = f" and {len(off) - 10} more" if len(off) > 10 else ""
    findings.check(not off, f"liberty {mode} {corner}: model against flat timing, largest differences: {summary}"
                   + beyond + more)


def pin_arcs(liberty, name):
    # The timing groups inside one pin group of a Liberty model, found by brace depth.
    text = Path(liberty).read_text()
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if not match:
        return None
    depth, index = 1, match.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return len(re.findall(r"\btiming\s*\(", text[match.end():index]))


def check_reset_cuts(liberty, source, mode, corner, findings):
    # A pin whose every path the models leave out has no arc at all, and the bounds on it hold in flat timing.
    whole = MODEL_NO_ARC.get(mode, [])
    if not whole:
        return
    arcs = [name for name in whole if pin_arcs(liberty, name) != 0]
    missed = [name for name in whole if name not in source or min(source[name][1:]) < 0.0]
    slacks = ", ".join(f"{name} {min(source[name][1:]):.3f} ns" for name in whole if name in source)
    findings.check(not arcs and not missed,
                   f"liberty {mode} {corner}: {' '.join(whole)} have no arc in the model, and flat timing under the "
                   f"source constraints meets their bounds ({slacks})"
                   + (f"; with an arc or no pin: {' '.join(arcs)}" if arcs else "")
                   + (f"; bound missed: {' '.join(missed)}" if missed else ""))


def check_liberty(views, constraints, netlist, work, jobs, modes, corners, findings):
    wrapper = work / f"{DESIGN}_black_box.v"
    write_wrapper(netlist, wrapper)
    model_sdc = model_constraints(constraints, work)
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for mode in modes:
            for corner in corners:
                spef = views / f"{DESIGN}_{corner}.spef"
                libraries = corner_libraries(corner)
                folder = work / f"{mode}_{corner}"
                runs[(mode, corner, "flat")] = pool.submit(
                    run_sta, libraries, views / f"{DESIGN}.v", DESIGN, spef, model_sdc / f"{DESIGN}_{mode}.sdc",
                    folder / "flat", True, mode, Path(constraints) / MODEL_CUTS_SDC)
                runs[(mode, corner, "model")] = pool.submit(
                    run_sta, [views / f"{DESIGN}_{mode}_{corner}.lib"], wrapper, f"{DESIGN}_black_box", None,
                    model_sdc / f"{DESIGN}_{mode}.sdc", folder / "model", False, mode,
                    Path(constraints) / MODEL_CUTS_SDC)
                runs[(mode, corner, "source")] = pool.submit(
                    run_sta, libraries, views / f"{DESIGN}.v", DESIGN, spef,
                    Path(constraints) / f"{DESIGN}_{mode}.sdc", folder / "source", False)
                runs[(mode, corner, "view")] = pool.submit(
                    run_sta, libraries, views / f"{DESIGN}.v", DESIGN, spef, views / f"{DESIGN}_{mode}.sdc",
                    folder / "view", False)
        for key, future in runs.items():
            try:
                warnings = future.result()
                if warnings:
                    findings.note(f"sta {' '.join(key)}: {len(warnings)} warnings, first: {warnings[0]}")
            except RuntimeError as error:
                findings.check(False, f"liberty: {error}")
    table = [f"{'mode':<6}{'corner':<6}{'port':<22}{'dir':<8}{'check':<7}{'flat':>9}{'model':>9}{'diff':>9}"
             f"{'derate':>9}"]
    for mode in modes:
        for corner in corners:
            folder = work / f"{mode}_{corner}"
            if not all((folder / kind / "derated.txt").exists() for kind in ("flat", "model", "source", "view")):
                continue
            flat = read_slacks(folder / "flat" / "derated.txt")
            model = read_slacks(folder / "model" / "derated.txt")
            compare_ports(flat, read_slacks(folder / "flat" / "underated.txt"), model, mode, corner, findings, table)
            source = read_slacks(folder / "source" / "derated.txt")
            check_reset_cuts(views / f"{DESIGN}_{mode}_{corner}.lib", source, mode, corner, findings)
            view = read_slacks(folder / "view" / "derated.txt")
            gaps = {name: max(abs(a - b) if math.isfinite(a) or math.isfinite(b) else 0.0
                              for a, b in zip(source[name][1:], view.get(name, ("", math.nan, math.nan))[1:]))
                    for name in source}
            differ = sorted((name for name, gap in gaps.items() if not gap <= REFERENCE_GAP_NS),
                            key=lambda name: -gaps[name])
            findings.check(set(source) == set(view) and not differ,
                           f"sdc {mode} {corner}: the written constraints time the ports and the worst internal path"
                           f" within {max(gaps.values()):.4f} ns of the source constraints (worst"
                           f" {source['@worst'][1]:.3f} setup, {source['@worst'][2]:.3f} hold)"
                           + (f", differ: {' '.join(differ[:10])}" if differ else ""))
    (work / "ports.txt").write_text("\n".join(table) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--constraints", default="constraints", type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--only", default="lef,gds,netlist,spef,antenna,liberty")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--signoff-spef-dir", type=Path,
                        help="sign-off's parasitics folder, whose SPEF of each corner the views' must match")
    args = parser.parse_args()
    checks = args.only.split(",")
    args.work.mkdir(parents=True, exist_ok=True)

    findings = Findings()
    layout = read_def(args.def_file, with_wires="spef" in checks)
    lef = check_lef(args.views, layout, findings) if {"lef", "gds"} & set(checks) else None
    if "gds" in checks:
        check_gds(args.views, lef, findings)
    netlist = check_netlist(args.views, layout, findings) if {"netlist", "spef", "liberty"} & set(checks) else None
    if "spef" in checks:
        check_spef(args.views, netlist, layout, args.signoff_spef_dir, findings)
    if "antenna" in checks:
        check_antenna(args.views, args.def_file, layout, findings)
    if "liberty" in checks:
        check_liberty(args.views, args.constraints, netlist, args.work, args.jobs, args.modes.split(","),
                      args.corners.split(","), findings)

    report = "\n".join(findings.lines) + "\n"
    (args.work / "readback.rpt").write_text(report)
    print(report, end="")
    if findings.failures:
        print(f"readback: {len(findings.failures)} checks failed", file=sys.stderr)
        return 1
    print("readback: every view read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
