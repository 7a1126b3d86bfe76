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

# Differences that the model cannot avoid, by port, check and reason.
LISTED_DIFFERENCES = [
    (("rst_n", "ring_rst_n"), "setup",
     "the bound on the reset path ignores clock latency (the reset bound in func, the bound between the clocks in "
     "shift), and the model turns it into a recovery time against the clock pin, which credits the clock's "
     "insertion delay"),
]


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
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": set()}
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
    spef = {"names": {}, "ports": {}, "nets": {}, "c_unit": None}
    section = None
    net = None
    with open(path) as text:
        for line in text:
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
                spef["nets"][net] = {"cap": float(words[2]), "pins": 0}
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "names" and line.startswith("*"):
                key, value = line.split(None, 1)
                spef["names"][key] = value.strip()
            elif section == "ports" and line.strip():
                words = line.split()
                spef["ports"][unescape(spef["names"].get(words[0], words[0]))] = words[1]
            elif section == "conn" and (line.startswith("*P") or line.startswith("*I")):
                spef["nets"][net]["pins"] += 1
    return spef


def check_spef(views, netlist, layout, findings):
    totals = {}
    port_directions = {"input": "I", "output": "O", "inout": "B"}
    for corner in CORNERS:
        spef = read_spef(views / f"{DESIGN}_{corner}.spef")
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


def run_sta(libraries, netlist, top, spef, sdc, out, underated):
    out.mkdir(parents=True, exist_ok=True)
    for old in ("derated.txt", "underated.txt"):
        (out / old).unlink(missing_ok=True)
    environment = dict(os.environ, READBACK_LIBERTY=" ".join(str(path) for path in libraries),
                       READBACK_NETLIST=str(netlist), READBACK_TOP=top, READBACK_SPEF=str(spef or ""),
                       READBACK_SDC=str(sdc), READBACK_OUT=str(out), READBACK_UNDERATED="1" if underated else "0")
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
            text = f"{name} {kind} {difference:+.3f} ns against a derate share of {derate:.3f} ns"
            reasons = [reason for names, check, reason in LISTED_DIFFERENCES if name in names and kind == check]
            if reasons:
                findings.note(f"liberty {mode} {corner}: listed {text}, because {reasons[0]}")
            else:
                off.append(text)
    summary = ", ".join(f"{direction} {kind} {name} {difference:+.3f} (derate {derate:.3f})"
                        for (direction, kind), (name, difference, derate) in sorted(worst.items()))
    beyond = f"; beyond the derate: {'; '.join(off[:10])}" if off else ""
    more = f" and {len(off) - 10} more" if len(off) > 10 else ""
    findings.check(not off, f"liberty {mode} {corner}: model against flat timing, largest differences: {summary}"
                   + beyond + more)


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
                    folder / "flat", True)
                runs[(mode, corner, "model")] = pool.submit(
                    run_sta, [views / f"{DESIGN}_{mode}_{corner}.lib"], wrapper, f"{DESIGN}_black_box", None,
                    model_sdc / f"{DESIGN}_{mode}.sdc", folder / "model", False)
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
            compare_ports(flat, read_slacks(folder / "flat" / "underated.txt"),
                          read_slacks(folder / "model" / "derated.txt"), mode, corner, findings, table)
            source = read_slacks(folder / "source" / "derated.txt")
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
    parser.add_argument("--only", default="lef,gds,netlist,spef,liberty")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=4)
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
        check_spef(args.views, netlist, layout, findings)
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
