#!/usr/bin/env python3
"""Holds a placed DEF of windward and the flow's settings to the floorplan and scan targets."""

import argparse
import bisect
import fnmatch
import math
import re
import subprocess
import sys
from collections import defaultdict

ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SPARE_NAME = re.compile(r"spare_([a-z0-9]+)_([a-z0-9_]+?)_(\d+)")
SPARE_AREA_SHARE = 0.0025
SPARE_REACH_DEFAULT = 450.0


def read_settings(path):
    # A value that spans lines in the settings file is a Tcl list, so its line breaks become spaces.
    script = ("source {" + path + "}\n"
              "foreach name [lsort [info vars]] {\n"
              "    if {![array exists $name]} { puts \"$name\\t[string map [list \\n { }] [set $name]]\" }\n"
              "}\n")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, tab, value = line.partition("\t")
        if not tab:
            raise ValueError(f"settings: cannot read the line '{line}' of {path}")
        settings[name] = value
    return settings


def tcl_list(text):
    return subprocess.run(["tclsh"], input=f"foreach item {{{text}}} {{ puts $item }}\n", capture_output=True,
                          text=True, check=True).stdout.splitlines()


def tcl_dict(text):
    items = subprocess.run(["tclsh"], input=f"foreach {{k v}} {{{text}}} {{ puts \"$k\\t$v\" }}\n",
                           capture_output=True, text=True, check=True).stdout.splitlines()
    return dict(item.split("\t", 1) for item in items)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": [], "regions": {}, "groups": {},
              "wire_layers": defaultdict(set), "special_layers": set()}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    layout["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(layout, section, statement)
            statement = []
    return layout


def parse_statement(layout, section, words):
    name = unescape(words[1])
    if section == "COMPONENTS":
        status = next((w for w in words if w in ("PLACED", "FIXED", "FIRM", "COVER")), None)
        location = None
        orient = None
        if status:
            index = words.index(status)
            location = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
        layout["components"][name] = {"master": words[2], "location": location, "orient": orient, "status": status}
    elif section == "PINS":
        pin = {"layers": [], "location": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        layout["pins"][name] = pin
    elif section == "NETS":
        index = 2
        while index < len(words) and words[index] == "(":
            layout["nets"][name].append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layout["wire_layers"][name].add(words[index + 1])
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                layout["special_layers"].add(words[index + 1])
    elif section == "REGIONS":
        numbers = [int(w) for w in words[2:] if re.fullmatch(r"-?\d+", w)]
        layout["regions"][name] = [numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4)]
    elif section == "GROUPS":
        members = []
        region = None
        for index, word in enumerate(words[2:], start=2):
            if word == "+":
                region = words[index + 2] if words[index + 1] == "REGION" else region
                break
            if word != ";":
                members.append(unescape(word))
        layout["groups"][name] = {"members": members, "region": region}


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def box_of(layout, masters, component):
    width, height = masters[component["master"]]["size"]
    dbu = layout["dbu"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(check, layout, settings, core, cell_area, macro_area):
    dbu = layout["dbu"]
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    aspect = float(settings["outline_aspect"])
    check.expect(abs(width / height - aspect) / aspect < 0.02,
                 f"outline: core {width:.2f} x {height:.2f} um is not {aspect:g}:1")
    utilization = (cell_area + macro_area) / (width * height)
    target = float(settings["target_utilization"])
    print(f"outline: core {width:.2f} x {height:.2f} um, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"utilization {100 * utilization:.2f}% (target {100 * target:.0f}%, at most {100 * target + 0.5:.2f}%)")
    check.expect(utilization <= target + 0.005,
                 f"outline: utilization {100 * utilization:.2f}% is over {100 * target + 0.5:.2f}%")
    return utilization


def find_macro(layout, sram_masters, wrapper):
    found = [name for name, component in layout["components"].items()
             if component["master"] in sram_masters and re.match(re.escape(wrapper) + r"[./]", name)]
    return found


def check_macros(check, layout, masters, settings, core):
    dbu = layout["dbu"]
    sram_masters = tcl_list(settings["sram_masters"])
    gap = float(settings["macro_gap"]) * dbu
    boxes = {}
    rows = {"north": (tcl_list(settings["north_row"]), "R0"), "south": (tcl_list(settings["south_row"]), "MX")}
    placed = 0
    for row_name, (row, orient) in rows.items():
        previous_right = None
        for item in row:
            if item.endswith("_window"):
                continue
            found = find_macro(layout, sram_masters, item)
            if not check.expect(len(found) == 1, f"macros: {item} holds {len(found)} SRAM macros"):
                continue
            component = layout["components"][found[0]]
            box = box_of(layout, masters, component)
            boxes[item] = box
            placed += 1
            actual = ORIENT_NAMES.get(component["orient"], component["orient"])
            check.expect(actual == orient, f"macros: {item} in the {row_name} row is {actual}, expected {orient}")
            edge_ok = box[3] == core[3] if row_name == "north" else box[1] == core[1]
            check.expect(edge_ok, f"macros: {item} is not flush with the {row_name} edge of the core")
            check.expect(core[0] <= box[0] and box[2] <= core[2], f"macros: {item} lies outside the core")
            if previous_right is not None:
                check.expect(box[0] - previous_right >= gap - 1,
                             f"macros: {item} is {(box[0] - previous_right) / dbu:.2f} um from its west neighbour, "
                             f"less than the {gap / dbu:g} um gap, or out of order")
            previous_right = box[2]
    # Macros anchored east stand flush with the core's east edge, one gap apart.
    anchors = tcl_dict(settings.get("macro_anchor", ""))
    site = round(float(settings["site_width"]) * dbu)
    for row_name, (row, _) in rows.items():
        edge = core[2]
        for item in reversed([item for item in row if anchors.get(item) == "east"]):
            if item not in boxes:
                continue
            check.expect(edge - site < boxes[item][2] <= edge,
                         f"macros: {item} is not flush with the east edge of the core, or its east neighbour, in the "
                         f"{row_name} row")
            edge = boxes[item][0] - gap
    band = settings["band_macro"]
    found = find_macro(layout, sram_masters, band) if band else []
    if band and check.expect(len(found) == 1, f"macros: {band} holds {len(found)} SRAM macros"):
        component = layout["components"][found[0]]
        box = box_of(layout, masters, component)
        boxes[band] = box
        placed += 1
        actual = ORIENT_NAMES.get(component["orient"], component["orient"])
        check.expect(actual in ("R0", "MX"), f"macros: {band} is {actual}, which turns its supply pins off Metal5")
        north_bottom = min(boxes[m][1] for m in rows["north"][0] if m in boxes)
        south_top = max(boxes[m][3] for m in rows["south"][0] if m in boxes)
        check.expect(south_top < box[1] and box[3] < north_bottom, f"macros: {band} is not in the middle band")
    every = [name for name, component in layout["components"].items() if component["master"] in sram_masters]
    check.expect(len(every) == placed, f"macros: {len(every)} SRAM macros in the layout, {placed} in the floorplan")
    names = list(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            check.expect(not overlaps(boxes[first], boxes[second]), f"macros: {first} overlaps {second}")
    print(f"macros: {placed} placed")
    return boxes


def check_keepouts(check, layout, masters, settings, boxes):
    dbu = layout["dbu"]
    halo_x = round(float(settings["macro_halo_x"]) * dbu)
    halo_y = round(float(settings["macro_halo_y"]) * dbu)
    keepouts = {name: (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
                for name, box in boxes.items()}
    height = round(float(settings["row_height"]) * dbu)
    for x0, y, x1 in layout["rows"]:
        row = (x0, y, x1, y + height)
        for name, keepout in keepouts.items():
            check.expect(not overlaps(row, keepout), f"keep-outs: a row at y {y / dbu:.2f} um enters the keep-out of {name}")
    intruders = 0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["location"] is None:
            continue
        box = box_of(layout, masters, component)
        for macro, keepout in keepouts.items():
            if overlaps(box, keepout):
                intruders += 1
                if intruders <= 5:
                    check.expect(False, f"keep-outs: {name} lies in the keep-out of {macro}")
    check.expect(intruders <= 5, f"keep-outs: {intruders} cells in all lie in macro keep-outs")


def check_capture(check, layout, masters, settings, boxes):
    dbu = layout["dbu"]
    depth = (int(settings["capture_rows"]) * float(settings["row_height"]) + float(settings["macro_halo_y"])) * dbu
    pattern = settings["capture_pattern"]
    for wrapper, macro in boxes.items():
        group = layout["groups"].get(f"capture_{wrapper}")
        if not check.expect(group is not None and group["region"] in layout["regions"],
                            f"capture: {wrapper} has no placement region"):
            continue
        registers = [name for name in layout["components"]
                     if name.startswith(wrapper + ".") or name.startswith(wrapper + "/")]
        registers = [name for name in registers if fnmatch.fnmatchcase(name[len(wrapper) + 1:], pattern)]
        check.expect(registers, f"capture: no register of {wrapper} matches {pattern}")
        component = layout["components"][find_macro(layout, tcl_list(settings["sram_masters"]), wrapper)[0]]
        pins_up = component["orient"] == "FS"
        outside = []
        for name in registers:
            check.expect(name in group["members"], f"capture: {name} is not in the region of {wrapper}")
            if layout["components"][name]["location"] is None:
                continue
            box = box_of(layout, masters, layout["components"][name])
            distance = box[1] - macro[3] if pins_up else macro[1] - box[3]
            if not (macro[0] <= box[0] and box[2] <= macro[2] and 0 <= distance <= depth):
                outside.append(f"{name} ({distance / dbu:.1f} um)")
        check.expect(not outside, f"capture: {len(outside)} registers of {wrapper} are off its pin edge, "
                                  f"such as {outside[0] if outside else ''}")
    print(f"capture: {len(boxes)} regions")


def read_pin_order(path):
    order = defaultdict(list)
    with open(path) as pin_file:
        for line in pin_file:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise ValueError(f"pin order: cannot read '{line.strip()}'")
            side, layer, port = words
            bus = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", port)
            if bus:
                order[side].extend((layer, f"{bus.group(1)}[{bit}]")
                                   for bit in range(int(bus.group(2)), int(bus.group(3)) + 1))
            else:
                order[side].append((layer, port))
    return order


def check_pins(check, layout, settings, boxes):
    dbu = layout["dbu"]
    die = layout["die"]
    core_left = round(float(settings["core_margin_x"]) * dbu)
    core_right = die[2] - core_left

    anchors = tcl_dict(settings.get("macro_anchor", ""))
    site = float(settings["site_width"])

    def window(row):
        name = next(item for item in row if item.endswith("_window"))
        if anchors.get(name) == "centre":
            centre = round((core_left + core_right) / 2 / dbu / site) * site
            half = float(settings["pin_window_width"]) / 2
            return round((centre - half) * dbu), round((centre + half) * dbu)
        index = row.index(name)
        west = boxes[row[index - 1]][2] if index > 0 else core_left
        east = boxes[row[index + 1]][0] if index + 1 < len(row) else core_right
        return west, east

    order = read_pin_order(settings["pin_order_file"])
    edges = {"north": (die[3], window(tcl_list(settings["north_row"]))),
             "south": (die[1], window(tcl_list(settings["south_row"])))}
    listed = set()
    for side, slots in order.items():
        if not check.expect(side in edges, f"pins: the pin order file names a side {side}"):
            continue
        edge_y, (west, east) = edges[side]
        previous = None
        for layer, name in slots:
            if name == "-":
                continue
            listed.add(name)
            pin = layout["pins"].get(name)
            if not check.expect(pin is not None and pin["location"] is not None, f"pins: {name} is not placed"):
                continue
            x, y = pin["location"]
            check.expect(abs(y - edge_y) <= dbu and west <= x <= east,
                         f"pins: {name} at ({x / dbu:.2f}, {y / dbu:.2f}) um is not in the {side} window")
            check.expect(pin["layers"] == [layer], f"pins: {name} is on {' '.join(pin['layers'])}, not {layer}")
            if previous is not None:
                check.expect(x > previous[1], f"pins: {name} is not east of {previous[0]}")
            previous = (name, x)
    unlisted = [name for name in layout["pins"] if name not in ("VDD", "VSS") and name not in listed]
    check.expect(not unlisted, f"pins: {len(unlisted)} pins are missing from the pin order file, such as {unlisted[:3]}")
    print(f"pins: {len(listed)} signal pins in the order of {settings['pin_order_file']}")


def well_extents(paths, names):
    """NWell of each named cell against its boundary: how far it reaches past the west, south, east and north edges."""
    import klayout.db as kdb

    extents = {}
    for path in paths:
        library = kdb.Layout()
        library.read(path)
        nwell = library.layer(31, 0)
        boundary = library.layer(189, 4)
        for cell in library.each_cell():
            if cell.name not in names:
                continue
            outline = kdb.Region(cell.begin_shapes_rec(boundary)).bbox()
            region = kdb.Region(cell.begin_shapes_rec(nwell))
            if region.is_empty() or outline.empty():
                continue
            well = region.bbox()
            extents[cell.name] = tuple(value * library.dbu for value in
                                       (outline.left - well.left, outline.bottom - well.bottom,
                                        well.right - outline.right, well.top - outline.top))
    return extents


def check_wells(check, layout, masters, settings, boxes):
    """Every row, in either orientation, keeps the NW.b1 PWell width to the NWell of every macro."""
    dbu = layout["dbu"]
    width = 1.8
    kit = settings["kit_root"]
    sram_masters = tcl_list(settings["sram_masters"])
    used = {c["master"] for c in layout["components"].values()
            if c["master"] in masters and masters[c["master"]]["class"] != "BLOCK"}
    cells = well_extents([f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"], used)
    macros = well_extents([f"{kit}/sg13g2_sram/gds/{name}.gds" for name in sram_masters], set(sram_masters))
    if not check.expect(set(sram_masters) <= set(macros) and cells, "wells: no NWell found in the kit's layouts"):
        return
    side = max(max(e[0], e[2]) for e in cells.values())
    outer = max(e[3] for e in cells.values())
    inner = max(e[1] for e in cells.values())
    height = float(settings["row_height"])
    band_r0 = (-inner, height + outer)
    band_mx = (-outer, height + inner)
    needed_y = {name: width + outer + max(e[1], e[3]) for name, e in macros.items()}
    needed_x = {name: width + side + max(e[0], e[2]) for name, e in macros.items()}
    print(f"wells: cell NWell reaches {outer:.3f} um past the row edge and {side:.3f} um past its ends; "
          f"keep-outs {max(needed_x.values()):.3f} um west and east, {max(needed_y.values()):.3f} um south and north")
    check.expect(float(settings["macro_halo_y"]) >= max(needed_y.values()) - 1e-6,
                 f"wells: macro_halo_y {settings['macro_halo_y']} um is under the {max(needed_y.values()):.3f} um "
                 f"that NW.b1 needs")
    check.expect(float(settings["macro_halo_x"]) >= max(needed_x.values()) - 1e-6,
                 f"wells: macro_halo_x {settings['macro_halo_x']} um is under the {max(needed_x.values()):.3f} um "
                 f"that NW.b1 needs")
    near = 0
    closest = None
    for name, box in boxes.items():
        component = layout["components"][find_macro(layout, sram_masters, name)[0]]
        west, south, east, north = macros[component["master"]]
        if component["orient"] == "FS":
            south, north = north, south
        well = (box[0] / dbu - west, box[1] / dbu - south, box[2] / dbu + east, box[3] / dbu + north)
        for x0, y, x1 in layout["rows"]:
            for low, high in (band_r0, band_mx):
                row = (x0 / dbu - side, y / dbu + low, x1 / dbu + side, y / dbu + high)
                dx = max(0.0, well[0] - row[2], row[0] - well[2])
                dy = max(0.0, well[1] - row[3], row[1] - well[3])
                gap = (dx * dx + dy * dy) ** 0.5
                if gap < 4 * width and (closest is None or gap < closest[0]):
                    closest = (gap, name, y / dbu)
                if gap < width - 1e-6:
                    near += 1
                    check.expect(near > 5, f"wells: a row at y {y / dbu:.2f} um leaves {gap:.3f} um of PWell to "
                                           f"the NWell of {name}, under the {width} um of NW.b1")
    check.expect(near == 0, f"wells: {near} row orientations in all break NW.b1 at a macro")
    if closest:
        print(f"wells: closest row NWell {closest[0]:.3f} um from {closest[1]} (row at y {closest[2]:.2f} um)")


def check_layers(check, layout, settings):
    def top_of(text):
        return ROUTING_LAYERS.index(text.split("-")[1])

    top = ROUTING_LAYERS.index("Metal5")
    check.expect(top_of(settings["signal_layers"]) <= top, f"layers: signals may use {settings['signal_layers']}")
    check.expect(top_of(settings["clock_layers"]) <= top, f"layers: clocks may use {settings['clock_layers']}")
    for name, layers in layout["wire_layers"].items():
        high = [layer for layer in layers if layer in ROUTING_LAYERS and ROUTING_LAYERS.index(layer) > top]
        check.expect(not high, f"layers: net {name} is routed on {' '.join(sorted(high))}")
    for name, pin in layout["pins"].items():
        if name not in ("VDD", "VSS"):
            check.expect(all(ROUTING_LAYERS.index(layer) <= top for layer in pin["layers"]),
                         f"layers: pin {name} lies above Metal5")
    check.expect("TopMetal2" not in layout["special_layers"], "layers: the power grid uses TopMetal2")
    routed = sum(1 for layers in layout["wire_layers"].values() if layers)
    print(f"layers: {routed} routed nets, supply on {' '.join(sorted(layout['special_layers'])) or 'nothing'}")


def check_scan(check, layout, masters, settings):
    scan_masters = set(tcl_dict(settings["scan_cells"]).values())
    chains = {port: [int(n) for n in tcl_list(span)] for port, span in tcl_dict(settings["scan_chains"]).items()}
    first_stage = settings["sync_first_stage"].replace("\\", "")
    components = layout["components"]
    pin_net = defaultdict(dict)
    port_net = {}
    for net, members in layout["nets"].items():
        for owner, pin in members:
            if owner == "PIN":
                port_net[pin] = net
            else:
                pin_net[owner][pin] = net

    def direction(owner, pin):
        return masters.get(components[owner]["master"], {}).get("pins", {}).get(pin, "")

    def driver(net):
        for owner, pin in layout["nets"].get(net, []):
            if owner == "PIN":
                return ("PIN", pin)
            if direction(owner, pin) == "OUTPUT":
                return (owner, pin)
        return None

    def clock_port(flop):
        net = pin_net[flop].get("CLK")
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            pins = pin_net[source[0]]
            net = pins.get("CLK") or pins.get("A")
        return None

    def next_in_chain(net):
        """Follows buffers and inverters from a net to the scan input or port that it feeds."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in layout["nets"].get(current, []):
                if owner == "PIN":
                    if pin.startswith(settings["scan_out_port"] + "["):
                        found.append(("PIN", pin, inversions))
                elif pin == "SCD":
                    found.append((owner, pin, inversions))
                elif pin == "A" and PASS_THROUGH.match(components[owner]["master"]):
                    output = pin_net[owner].get("X") or pin_net[owner].get("Y")
                    if output:
                        frontier.append((output, inversions + ("inv" in components[owner]["master"])))
        return found

    flops = [name for name, component in components.items() if component["master"] in scan_masters]
    stitched = [name for name in flops if "SCD" in pin_net[name]]
    if not check.expect(stitched, "scan: no scan flop has its scan input connected"):
        return
    in_chain = {}
    lengths = defaultdict(list)
    for port, (first, last) in chains.items():
        for chain in range(first, last + 1):
            scan_in = f"{settings['scan_in_port']}[{chain}]"
            scan_out = f"{settings['scan_out_port']}[{chain}]"
            net = port_net.get(scan_in)
            members = []
            ended = False
            while net is not None and len(members) <= len(flops):
                found = next_in_chain(net)
                if len(found) != 1:
                    check.expect(False, f"scan: chain {chain} branches or stops after {len(members)} flops")
                    break
                owner, pin, inversions = found[0]
                check.expect(inversions % 2 == 0, f"scan: chain {chain} inverts before {owner}")
                if owner == "PIN":
                    ended = check.expect(pin == scan_out, f"scan: chain {chain} ends at {pin}")
                    break
                members.append(owner)
                net = pin_net[owner].get("Q")
            if not ended:
                check.expect(False, f"scan: chain {chain} does not reach {scan_out}")
            for index, flop in enumerate(members):
                check.expect(flop not in in_chain, f"scan: {flop} is in chains {in_chain.get(flop)} and {chain}")
                in_chain[flop] = chain
                domain = clock_port(flop)
                check.expect(domain == port, f"scan: {flop} in chain {chain} is clocked from {domain}, not {port}")
                if fnmatch.fnmatchcase(flop, first_stage):
                    following = members[index + 1] if index + 1 < len(members) else None
                    paired = following is not None and pin_net[following].get("D") == pin_net[flop].get("Q")
                    check.expect(paired, f"scan: synchronizer first stage {flop} is not followed by its second stage")
                    if paired:
                        first_x, first_y = components[flop]["location"]
                        second_x, second_y = components[following]["location"]
                        distance = (abs(first_x - second_x) + abs(first_y - second_y)) / layout["dbu"]
                        check.expect(distance <= float(settings["sync_stage_distance"]),
                                     f"scan: synchronizer stages {flop} and {following} are {distance:.1f} um apart")
            lengths[port].append(len(members))
    missing = [name for name in flops if name not in in_chain]
    check.expect(not missing, f"scan: {len(missing)} scan flops in no chain, such as {missing[:3]}")
    for port, counts in lengths.items():
        check.expect(max(counts) - min(counts) <= 2, f"scan: chains on {port} run from {min(counts)} to {max(counts)} flops")
        print(f"scan: {len(counts)} chains on {port}, {min(counts)} to {max(counts)} flops")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def trace_back(components, masters, nets, pin_net, net):
    """Follows buffers and inverters back from a net to the net that feeds them, with the driver and inversion count."""
    inversions = 0
    for _ in range(256):
        members = nets.get(net, [])
        source = next(((owner, pin) for owner, pin in members if owner != "PIN" and
                       masters.get(components.get(owner, {}).get("master"), {}).get("pins", {}).get(pin) == "OUTPUT"),
                      None)
        if source is None:
            source = next((member for member in members if member[0] == "PIN"), None)
        if source is None or source[0] == "PIN" or not PASS_THROUGH.match(components[source[0]]["master"]):
            return net, inversions % 2, source
        inversions += "inv" in components[source[0]]["master"]
        net = pin_net[source[0]].get("A")
    return net, inversions % 2, None


def farthest_row_point(rows, centres, height, step):
    """Largest Manhattan distance from a point of the rows to the nearest centre, exact along x and sampled along y.

    Along a horizontal line the distance to the nearest centre is the lower of two envelopes, one from the centres to
    the west and one from those to the east, so its maximum between two neighbouring centres lies where they cross.
    """
    ordered = sorted(centres)
    xs = [x for x, _ in ordered]
    worst = (-1.0, None)
    samples = max(1, math.ceil(height / step))
    for x0, y, x1 in rows:
        for sample in range(samples + 1):
            point_y = y + height * sample / samples
            offsets = [abs(point_y - centre_y) for _, centre_y in ordered]
            west = []
            for offset, x in zip(offsets, xs):
                west.append(min(offset - x, west[-1]) if west else offset - x)
            east = []
            for offset, x in zip(reversed(offsets), reversed(xs)):
                east.append(min(offset + x, east[-1]) if east else offset + x)
            east.reverse()

            def distance(point_x):
                index = bisect.bisect_right(xs, point_x)
                to_west = point_x + west[index - 1] if index > 0 else math.inf
                to_east = east[index] - point_x if index < len(xs) else math.inf
                return min(to_west, to_east)

            candidates = [x0, x1]
            for index in range(len(xs) - 1):
                low, high = max(x0, xs[index]), min(x1, xs[index + 1])
                if low <= high:
                    candidates.append(min(max((east[index + 1] - west[index]) / 2, low), high))
            for point_x in candidates:
                value = distance(point_x)
                if value > worst[0]:
                    worst = (value, (point_x, point_y))
    return worst


def check_spares(check, layout, masters, settings, core, stitched):
    dbu = layout["dbu"]
    components = layout["components"]
    nets = layout["nets"]
    pin_net = defaultdict(dict)
    port_net = {}
    for net, members in nets.items():
        for owner, pin in members:
            if owner == "PIN":
                port_net[pin] = net
            else:
                pin_net[owner][pin] = net

    # Expected mix
    mix_items = tcl_list(settings["spare_mix"])
    mix = {kind: (master, int(count)) for kind, master, count in zip(mix_items[0::3], mix_items[1::3], mix_items[2::3])
           if kind != "flop"}
    flop_master = settings["spare_flop_master"]
    diode_master = settings["spare_diode_master"]
    tie_master = settings["spare_tie_master"]
    tie_pin = settings["spare_tie_pin"]
    fanout = int(settings["spare_tie_fanout"])

    def tied_pins(master):
        if master == diode_master:
            return []
        if master == flop_master:
            return ["D"]
        return [pin for pin, direction in masters[master]["pins"].items() if direction == "INPUT"]

    def expected_mix(cluster):
        kinds = dict(mix)
        kinds["flop"] = (flop_master, int(settings["spare_flops"]))
        if cluster == "regs":
            kinds["ring_flop"] = (flop_master, int(settings["spare_flops"]))
        inputs = sum(count * len(tied_pins(master)) for master, count in kinds.values())
        kinds["tie"] = (tie_master, -(-inputs // fanout))
        return kinds

    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    columns = max(1, math.floor(width / float(settings["spare_pitch_x"]) + 0.5))
    expected = ["regs"] + [f"r{row}c{column}" for row in range(int(settings["spare_band_rows"]))
                           for column in range(columns)]

    # Clusters and kinds
    clusters = defaultdict(lambda: defaultdict(list))
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not check.expect(match, f"spares: {name} does not name a cluster, kind and index"):
            continue
        clusters[match.group(1)][match.group(2)].append(name)
        check.expect(component["status"] == "FIXED", f"spares: {name} is {component['status']}, not FIXED")

    flop_clocks = {"flop": "clk", "ring_flop": "ring_clk"}
    kind_of = {}
    for cluster in expected:
        check.expect(cluster in clusters, f"spares: cluster {cluster} is missing")
    for cluster, kinds in clusters.items():
        if not check.expect(cluster in expected, f"spares: cluster {cluster} is not in the grid of "
                                                 f"{int(settings['spare_band_rows'])} x {columns}"):
            continue
        wanted = expected_mix(cluster)
        for kind in list(wanted) + [kind for kind in kinds if kind not in wanted]:
            master, count = wanted.get(kind, (None, 0))
            check.expect(len(kinds.get(kind, [])) == count,
                         f"spares: cluster {cluster} holds {len(kinds.get(kind, []))} {kind}, expected {count}")
            for name in kinds.get(kind, []):
                check.expect(master is None or components[name]["master"] == master,
                             f"spares: {name} is {components[name]['master']}, expected {master}")
                if components[name]["master"] in masters:
                    kind_of[name] = (cluster, kind)

    # Ties
    tie_nets = defaultdict(set)
    for name, (cluster, kind) in kind_of.items():
        if kind != "tie":
            continue
        net = pin_net[name].get(tie_pin)
        if not check.expect(net is not None, f"spares: {name} drives nothing"):
            continue
        tie_nets[cluster].add(net)
        sinks = [member for member in nets[net] if member != (name, tie_pin)]
        check.expect(len(sinks) <= fanout,
                     f"spares: tie net {net} feeds {len(sinks)} pins, over the fanout of {fanout}")
        for owner, pin in sinks:
            own = (kind_of.get(owner, (None, None))[0] == cluster and
                   pin in tied_pins(components[owner]["master"]))
            check.expect(own, f"spares: tie net {net} reaches {owner} {pin}, which is no spare input of cluster "
                              f"{cluster}")

    # Clock, reset and scan roots
    reset_roots = {}
    for clock, pattern in tcl_dict(settings["spare_reset_references"]).items():
        references = [name for name in components if fnmatch.fnmatchcase(name, pattern)]
        check.expect(references, f"spares: no register matches the reset reference {pattern} of {clock}")
        reset_roots[clock] = {trace_back(components, masters, nets, pin_net, pin_net[name]["RESET_B"])[:2]
                              for name in references if "RESET_B" in pin_net[name]}
    scan_enable = settings["scan_enable_port"]
    scan_enable_root = (trace_back(components, masters, nets, pin_net, port_net[scan_enable])[:2]
                        if scan_enable in port_net else None)
    scan_masters = set(tcl_dict(settings["scan_cells"]).values())

    def feeds_only_scan(name, net):
        frontier = [(net, (name, "Q"))]
        seen = set()
        while frontier:
            current, source = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in nets.get(current, []):
                if (owner, pin) == source:
                    continue
                if owner == "PIN":
                    check.expect(pin.startswith(settings["scan_out_port"] + "["),
                                 f"spares: {name} Q reaches the port {pin}, which is no scan output")
                elif pin == "A" and PASS_THROUGH.match(components[owner]["master"]):
                    output = "X" if "X" in pin_net[owner] else "Y"
                    if output in pin_net[owner]:
                        frontier.append((pin_net[owner][output], (owner, output)))
                else:
                    check.expect(pin == "SCD", f"spares: {name} Q reaches {owner} {pin}, which is no scan input")

    # Pins of every spare
    for name, (cluster, kind) in sorted(kind_of.items()):
        if kind == "tie":
            continue
        for pin, direction in masters[components[name]["master"]]["pins"].items():
            net = pin_net[name].get(pin)
            alone = net is None or nets[net] == [(name, pin)]
            if direction == "OUTPUT" and kind in flop_clocks:
                if net is not None:
                    feeds_only_scan(name, net)
            elif direction == "OUTPUT":
                others = [f"{owner} {other}" for owner, other in nets.get(net, []) if (owner, other) != (name, pin)]
                check.expect(alone, f"spares: {name} output {pin} is not open, its net {net} reaches "
                                    f"{', '.join(others[:3])}")
            elif direction != "INPUT":
                continue
            elif kind in flop_clocks and pin == "CLK":
                _, inversions, source = trace_back(components, masters, nets, pin_net, net) if net else (None, 0, None)
                check.expect(source == ("PIN", flop_clocks[kind]) and inversions == 0,
                             f"spares: {name} CLK is not on the tree of {flop_clocks[kind]}")
            elif kind in flop_clocks and pin == "RESET_B":
                root = trace_back(components, masters, nets, pin_net, net)[:2] if net else None
                check.expect(root in reset_roots.get(flop_clocks[kind], set()),
                             f"spares: {name} RESET_B is not on the reset of {flop_clocks[kind]}")
            elif kind in flop_clocks and pin == "SCE":
                root = trace_back(components, masters, nets, pin_net, net)[:2] if net else None
                check.expect(root is not None and root == scan_enable_root,
                             f"spares: {name} SCE is not on {scan_enable}")
            elif kind in flop_clocks and pin == "SCD":
                if net is None:
                    check.expect(not stitched, f"spares: {name} SCD is in no scan chain")
                    continue
                source = trace_back(components, masters, nets, pin_net, net)[2]
                chained = source is not None and (
                    (source[0] == "PIN" and source[1].startswith(settings["scan_in_port"] + "[")) or
                    (source[0] != "PIN" and source[1] == "Q" and components[source[0]]["master"] in scan_masters))
                check.expect(chained, f"spares: {name} SCD is fed from {' '.join(source or ('nothing',))}, not from a "
                                      f"scan chain")
            elif pin in tied_pins(components[name]["master"]):
                check.expect(net in tie_nets[cluster], f"spares: {name} {pin} is on {net or 'no net'}, not on a tie of "
                                                       f"cluster {cluster}")
            else:
                check.expect(alone, f"spares: {name} {pin} must stay open but is on net {net}")

    # Clusters, area and reach
    centres = []
    total_area = 0.0
    total_cells = 0
    present = sorted({cluster for cluster, _ in kind_of.values()}, key=lambda item: (item != "regs", natural(item)))
    for cluster in present:
        names = [name for name, (owner, _) in kind_of.items() if owner == cluster]
        boxes = [box_of(layout, masters, components[name]) for name in names]
        centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / dbu,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / dbu)
        centres.append(centre)
        total_cells += len(names)
        total_area += sum(math.prod(masters[components[name]["master"]]["size"]) for name in names)
        counts = ", ".join(f"{kind} {len(clusters[cluster][kind])}" for kind in
                           list(expected_mix(cluster)) + sorted(set(clusters[cluster]) - set(expected_mix(cluster))))
        print(f"spares: {cluster} at ({centre[0]:.1f}, {centre[1]:.1f}) um: {counts}")
    if not check.expect(centres, "spares: the layout holds no spare cluster"):
        return

    share = total_area / (width * height)
    if "spare_reach_limit" in settings:
        reach_limit = float(settings["spare_reach_limit"])
    else:
        reach_limit = SPARE_REACH_DEFAULT
        print(f"spares: spare_reach_limit is not set, so the reach is held to {reach_limit:g} um")
    row_height = float(settings["row_height"])
    rows = [(x0 / dbu, y / dbu, x1 / dbu) for x0, y, x1 in layout["rows"]]
    reach, point = farthest_row_point(rows, centres, row_height, row_height / 16)
    print(f"spares: {len(present)} clusters, {total_cells} cells, {total_area:.0f} um2, {100 * share:.3f}% of "
          f"the core (limit {100 * SPARE_AREA_SHARE:g}%), reach {reach:.1f} um from ({point[0]:.1f}, "
          f"{point[1]:.1f}) um (limit {reach_limit:g} um)")
    check.expect(share <= SPARE_AREA_SHARE, f"spares: {total_area:.0f} um2 of spares is {100 * share:.3f}% of the "
                                            f"core, over {100 * SPARE_AREA_SHARE:g}%")
    check.expect(reach <= reach_limit, f"spares: the row point ({point[0]:.1f}, {point[1]:.1f}) um is {reach:.1f} um "
                                       f"from the nearest cluster centre, over the reach limit of {reach_limit:g} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--no-scan", action="store_true", help="the layout comes from before scan stitching")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sram_masters = tcl_list(settings["sram_masters"])
    masters = read_lef(tcl_list(settings["lef_files"]))
    layout = read_def(arguments.def_file)
    dbu = layout["dbu"]
    die = layout["die"]
    margin_x = round(float(settings["core_margin_x"]) * dbu)
    margin_y = round(float(settings["core_margin_y"]) * dbu)
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)

    check = Check()
    unknown = {c["master"] for c in layout["components"].values() if c["master"] not in masters}
    check.expect(not unknown, f"layout: masters without a LEF view: {sorted(unknown)}")
    unplaced = [name for name, c in layout["components"].items() if c["location"] is None]
    check.expect(not unplaced, f"layout: {len(unplaced)} components are not placed, such as {unplaced[:3]}")
    physical = re.compile(r"sg13g2_(fill|decap)_")
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                    for c in layout["components"].values()
                    if c["master"] in masters and masters[c["master"]]["class"] != "BLOCK" and not physical.match(c["master"]))
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                     for c in layout["components"].values() if c["master"] in sram_masters)

    check_outline(check, layout, settings, core, cell_area, macro_area)
    boxes = check_macros(check, layout, masters, settings, core)
    check_keepouts(check, layout, masters, settings, boxes)
    check_capture(check, layout, masters, settings, boxes)
    check_wells(check, layout, masters, settings, boxes)
    check_pins(check, layout, settings, boxes)
    check_layers(check, layout, settings)
    if not arguments.no_scan:
        check_scan(check, layout, masters, settings)
    check_spares(check, layout, masters, settings, core, not arguments.no_scan)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'} ({len(check.failures)} violations)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
