#!/usr/bin/env python3

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
COMMENT = re.compile(r"/\*.*?\*/", re.S)
CONTINUATION = re.compile(r"\\[ \t]*\r?\n")

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CONSTRAINT_TYPES = ("setup", "hold", "recovery", "removal")
KINDS = ("pin_cap", "cap_range_lo", "cap_range_hi", "max_cap", "max_tran") + DELAY_TABLES + CONSTRAINT_TYPES
CAP_KINDS = ("pin_cap", "cap_range_lo", "cap_range_hi", "max_cap")
SHORT_VARIABLES = {
    "input_net_transition": "slew",
    "total_output_net_capacitance": "load",
    "related_pin_transition": "rel_slew",
    "constrained_pin_transition": "slew",
}

# Relative changes skip points whose old value is nearer zero than this, because
# setup and hold tables cross zero and would give meaningless ratios there.
REL_FLOOR = {"ns": 0.005, "pF": 1e-5}
CELL_CHANGED = 0.01


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


# PARSER

def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    text = CONTINUATION.sub(" ", COMMENT.sub(" ", text))
    tokens = TOKEN.findall(text)

    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)

    def open_groups():
        return " > ".join(f"{group.kind}({group.name()})" for group in stack[1:])

    def expect_more(what):
        if position >= count:
            raise LibertyError(f"{path}: file ends inside {open_groups()} at '{what}'")

    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: unmatched '}}' at token {position}")
            stack.pop()
            position += 1
            if position < count and tokens[position] == ";":
                position += 1
            continue
        if token == ";":
            position += 1
            continue

        position += 1
        expect_more(token)
        separator = tokens[position]
        if separator == ":":
            # The semicolon is optional: some memory libraries end a simple attribute at the line break.
            position += 1
            expect_more(token)
            stack[-1].attrs[token] = unquote(tokens[position])
            position += 1
            if position < count and tokens[position] == ";":
                position += 1
        elif separator == "(":
            position += 1
            args = []
            while position < count and tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            expect_more(token)
            if tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(token, []).append(args)
                if tokens[position] == ";":
                    position += 1
        else:
            raise LibertyError(f"{path}: unexpected '{separator}' after '{token}'")

    if len(stack) != 1:
        raise LibertyError(f"{path}: file ends inside {open_groups()}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(args, where):
    try:
        return [float(field) for arg in args for field in arg.replace(",", " ").split()]
    except ValueError as error:
        raise LibertyError(f"{where}: {error}")


# TABLES

class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.name(), {})
        self.variables = template.get("variables", [])
        self.indices = []
        for axis in ("index_1", "index_2", "index_3"):
            source = group.complex.get(axis) or template.get(axis)
            if source:
                self.indices.append(numbers(source[0], where))
        self.values = numbers(group.complex.get("values", [[]])[0], where)
        size = 1
        for index in self.indices:
            size *= len(index)
        if len(self.values) != size:
            sizes = "x".join(str(len(index)) for index in self.indices) or "scalar"
            raise LibertyError(f"{where}: {len(self.values)} values for index sizes {sizes}")

    def point(self, flat):
        labels = []
        for axis in reversed(range(len(self.indices))):
            index = self.indices[axis]
            flat, offset = divmod(flat, len(index))
            variable = self.variables[axis] if axis < len(self.variables) else f"index_{axis + 1}"
            labels.append(f"{SHORT_VARIABLES.get(variable, variable)} {index[offset]:g}")
        return "(" + ", ".join(reversed(labels)) + ")" if labels else "(scalar)"

    def lookup(self, coordinates):
        # Linear inside each axis and extrapolated beyond its ends, as timing tools do.
        def interpolate(axis, offset, stride):
            if axis == len(self.indices):
                return self.values[offset]
            index = self.indices[axis]
            inner = stride // len(index)
            if len(index) == 1:
                return interpolate(axis + 1, offset, inner)
            x = coordinates[axis]
            low = max(0, min(len(index) - 2, sum(1 for value in index if value <= x) - 1))
            y0 = interpolate(axis + 1, offset + low * inner, inner)
            y1 = interpolate(axis + 1, offset + (low + 1) * inner, inner)
            return y0 + (y1 - y0) * (x - index[low]) / (index[low + 1] - index[low])

        stride = len(self.values)
        return interpolate(0, 0, stride)

    def grid(self):
        grid = [[]]
        for index in self.indices:
            grid = [point + [value] for point in grid for value in index]
        return grid


# LIBRARY CONTENTS

def read_templates(library):
    templates = {}
    for group in library.children("lu_table_template"):
        entry = {"variables": [group.attrs.get(f"variable_{axis}") for axis in (1, 2, 3)]}
        for axis in ("index_1", "index_2", "index_3"):
            if axis in group.complex:
                entry[axis] = group.complex[axis]
        templates[group.name()] = entry
    return templates


def arc_name(timing):
    attrs = timing.attrs
    name = f"{attrs.get('related_pin', '-')} {attrs.get('timing_type', 'combinational')}"
    if "timing_sense" in attrs:
        name += " " + attrs["timing_sense"]
    if "when" in attrs:
        name += f" when {attrs['when']}"
    return name


def constraint_kind(timing_type):
    for kind in CONSTRAINT_TYPES:
        if timing_type.startswith(kind + "_"):
            return kind
    return None


def collect_pins(group, prefix=""):
    pins = []
    for child in group.children("pin", "bus", "bundle"):
        for name in child.args:
            pins.append((prefix + name, child))
        pins.extend(collect_pins(child, prefix + child.name() + "/"))
    return pins


def cell_contents(cell, templates, path):
    # Keyed by (pin, arc, table), each value being (kind, Table or float).
    contents = {}
    for pin, group in collect_pins(cell):
        where = f"{path}: cell {cell.name()} pin {pin}"
        scalars = {"capacitance": "pin_cap", "rise_capacitance": "pin_cap", "fall_capacitance": "pin_cap",
                   "max_capacitance": "max_cap", "max_transition": "max_tran"}
        for attr, kind in scalars.items():
            if attr in group.attrs:
                contents[(pin, "", attr)] = (kind, numbers([group.attrs[attr]], f"{where} {attr}")[0])
        for attr in ("rise_capacitance_range", "fall_capacitance_range"):
            if attr in group.complex:
                low, high = numbers(group.complex[attr][0], f"{where} {attr}")
                contents[(pin, "", attr + " low")] = ("cap_range_lo", low)
                contents[(pin, "", attr + " high")] = ("cap_range_hi", high)

        seen = {}
        for timing in group.children("timing"):
            arc = arc_name(timing)
            seen[arc] = seen.get(arc, 0) + 1
            if seen[arc] > 1:
                arc += f" #{seen[arc]}"
            constraint = constraint_kind(timing.attrs.get("timing_type", ""))
            for table in timing.groups:
                if table.kind in DELAY_TABLES:
                    kind = table.kind
                elif constraint and table.kind in ("rise_constraint", "fall_constraint"):
                    kind = constraint
                else:
                    continue
                label = f"{where} arc {arc} {table.kind}"
                contents[(pin, arc, table.kind)] = (kind, Table(table, templates, label))
    return contents


def library_units(library):
    time_unit = library.attrs.get("time_unit", "1ns")
    cap_unit = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
    return time_unit, "".join(cap_unit).lower()


# COMPARISON

class Stats:
    def __init__(self):
        self.cells = 0
        self.cells_changed = 0
        self.points = 0
        self.rel_points = 0
        self.rel_sum = 0.0
        self.rel_max = None
        self.abs_max = None
        self.near_zero_changed = False

    def add(self, old, new, where):
        self.points += 1
        delta = new - old
        if self.abs_max is None or abs(delta) > abs(self.abs_max[0]):
            self.abs_max = (delta, old, new, where)
        floor = REL_FLOOR["pF"] if where[0] in CAP_KINDS else REL_FLOOR["ns"]
        if abs(old) < floor:
            self.near_zero_changed |= delta != 0
        else:
            relative = new / old - 1
            self.rel_points += 1
            self.rel_sum += relative
            if self.rel_max is None or abs(relative) > abs(self.rel_max[0]):
                self.rel_max = (relative, where)

    def merge(self, other, cell):
        self.cells += 1
        if other.near_zero_changed or (other.rel_max and abs(other.rel_max[0]) > CELL_CHANGED):
            self.cells_changed += 1
        self.near_zero_changed |= other.near_zero_changed
        self.points += other.points
        self.rel_points += other.rel_points
        self.rel_sum += other.rel_sum
        if other.rel_max and (self.rel_max is None or abs(other.rel_max[0]) > abs(self.rel_max[0])):
            self.rel_max = (other.rel_max[0], (cell,) + other.rel_max[1])
        if other.abs_max and (self.abs_max is None or abs(other.abs_max[0]) > abs(self.abs_max[0])):
            self.abs_max = other.abs_max[:3] + ((cell,) + other.abs_max[3],)

    def mean(self):
        return self.rel_sum / self.rel_points if self.rel_points else 0.0


def compare_cell(old, new):
    stats = {}
    tables = {}
    notes = []
    for key in sorted(set(old) | set(new)):
        pin, arc, table = key
        label = f"pin {pin}" + (f" arc {arc}" if arc else "") + f" {table}"
        if key not in new:
            notes.append(f"only in old: {label}")
            continue
        if key not in old:
            notes.append(f"only in new: {label}")
            continue
        kind, old_item = old[key]
        new_item = new[key][1]
        if isinstance(old_item, float):
            pairs = [(old_item, new_item, "")]
        elif old_item.indices == new_item.indices:
            pairs = [(a, b, old_item.point(flat))
                     for flat, (a, b) in enumerate(zip(old_item.values, new_item.values))]
        else:
            notes.append(f"index differs: {label} old {old_item.indices} new {new_item.indices}"
                         " (new interpolated onto the old index)")
            pairs = [(old_item.values[flat], new_item.lookup(coordinates), old_item.point(flat))
                     for flat, coordinates in enumerate(old_item.grid())]
        entry = stats.setdefault(kind, Stats())
        table_entry = tables[label] = Stats()
        for a, b, point in pairs:
            entry.add(a, b, (kind, label, point))
            table_entry.add(a, b, (kind, label, point))
    return stats, tables, notes


def column_width(kind):
    return max(len(kind) + 2, 9)


def unit_of(kind):
    return "pF" if kind in CAP_KINDS else "ns"


def describe(kind, entry):
    unit = unit_of(kind)
    text = f"{entry.points:5d} pts"
    if entry.rel_max:
        text += f"  rel mean {entry.mean() * 100:+7.2f}%  max {entry.rel_max[0] * 100:+7.2f}%"
    else:
        text += "  rel mean       -   max       -"
    if entry.near_zero_changed:
        text += "  (changed near zero)"
    delta, old, new, where = entry.abs_max
    if delta == 0:
        return text + "  unchanged", None
    form = ".6g" if unit == "pF" else ".4f"
    text += f"  abs max {delta:+{form}} {unit} ({old:{form}} -> {new:{form}})"
    return text, where


def compare_headers(old, new, emit):
    emit("LIBRARY")
    differences = 0
    for attr in sorted(set(old.attrs) | set(new.attrs)):
        if old.attrs.get(attr) != new.attrs.get(attr):
            emit(f"  {attr}: {old.attrs.get(attr, '<none>')!r} -> {new.attrs.get(attr, '<none>')!r}")
            differences += 1
    for attr in sorted(set(old.complex) | set(new.complex)):
        if old.complex.get(attr) != new.complex.get(attr):
            emit(f"  {attr}: {old.complex.get(attr)} -> {new.complex.get(attr)}")
            differences += 1
    for kind in ("operating_conditions", "lu_table_template", "wire_load", "type"):
        old_groups = {group.name(): group for group in old.children(kind)}
        new_groups = {group.name(): group for group in new.children(kind)}
        for name in sorted(set(old_groups) | set(new_groups)):
            a = old_groups.get(name)
            b = new_groups.get(name)
            if a is None or b is None:
                emit(f"  {kind}({name}) only in {'new' if a is None else 'old'}")
                differences += 1
            elif a.attrs != b.attrs or a.complex != b.complex:
                emit(f"  {kind}({name}) differs")
                differences += 1
    if not differences:
        emit("  no differences")
    if library_units(old) != library_units(new):
        raise LibertyError(f"units differ: old {library_units(old)} new {library_units(new)}")


# CELL SELECTION

def cells_from_reports(paths, groups, first):
    # A path line ends with "instance/pin (cell)"; ports end with "(in)" or "(out)" and have no slash.
    line_cell = re.compile(r"\s[\^v]\s+\S*/\S+\s+\(([\w$]+)\)\s*$")
    cells = []
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise LibertyError(f"{path}: {error.strerror}")
        taken = 0
        for report in re.split(r"^(?=Startpoint:)", text, flags=re.M):
            if not report.startswith("Startpoint:"):
                continue
            group = re.search(r"^Path Group:\s*(.+?)\s*$", report, re.M)
            if groups and (group is None or group.group(1) not in groups):
                continue
            if first and taken == first:
                break
            taken += 1
            for line in report.splitlines():
                match = line_cell.search(line)
                if match and match.group(1) not in cells:
                    cells.append(match.group(1))
    return cells


# REPORTS

def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty files of one corner.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    selection = parser.add_mutually_exclusive_group(required=True)
    selection.add_argument("--cells", nargs="+", metavar="CELL")
    selection.add_argument("--paths", nargs="+", metavar="REPORT", help="report_checks text")
    selection.add_argument("--all", action="store_true", help="one line for every cell")
    parser.add_argument("--group", nargs="+", metavar="NAME", help="with --paths, only these path groups")
    parser.add_argument("--first", type=int, default=0, metavar="N", help="with --paths, only the first N paths")
    parser.add_argument("--detail", action="store_true", help="also list every changed table")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []

    def emit(text=""):
        lines.append(text)
        print(text)

    try:
        old_library = parse_liberty(args.old)
        new_library = parse_liberty(args.new)
        emit(f"old {args.old}")
        emit(f"new {args.new}")
        compare_headers(old_library, new_library, emit)

        old_cells = {cell.name(): cell for cell in old_library.children("cell")}
        new_cells = {cell.name(): cell for cell in new_library.children("cell")}
        if args.all:
            selected = sorted(set(old_cells) & set(new_cells))
            for name in sorted(set(old_cells) ^ set(new_cells)):
                emit(f"cell {name} only in {'old' if name in old_cells else 'new'}")
        elif args.cells:
            selected = list(dict.fromkeys(args.cells))
        else:
            selected = cells_from_reports(args.paths, args.group, args.first)
            emit(f"{len(selected)} cells on the paths of {' '.join(args.paths)}")
        if not selected:
            raise LibertyError("no cell selected")
        missing = [name for name in selected if name not in old_cells or name not in new_cells]
        if missing:
            raise LibertyError("selected cells missing: " + ", ".join(
                f"{name} (old {'yes' if name in old_cells else 'no'}, new {'yes' if name in new_cells else 'no'})"
                for name in missing))

        old_templates = read_templates(old_library)
        new_templates = read_templates(new_library)
        summary = {}
        if args.all:
            emit()
            emit("CELLS (largest relative change per kind, %)")
            emit(f"{'cell':24s}" + "".join(f"{kind:>{column_width(kind)}s}" for kind in KINDS) + "  abs_max_ns")
        for name in selected:
            old_contents = cell_contents(old_cells[name], old_templates, args.old)
            new_contents = cell_contents(new_cells[name], new_templates, args.new)
            stats, tables, notes = compare_cell(old_contents, new_contents)
            for kind, entry in stats.items():
                summary.setdefault(kind, Stats()).merge(entry, name)
            if args.all:
                columns = []
                for kind in KINDS:
                    entry = stats.get(kind)
                    width = column_width(kind)
                    if entry and entry.rel_max:
                        columns.append(f"{entry.rel_max[0] * 100:+{width}.2f}")
                    else:
                        columns.append(f"{'-':>{width}s}")
                delays = [abs(stats[kind].abs_max[0]) for kind in DELAY_TABLES + CONSTRAINT_TYPES if kind in stats]
                columns.append(f"{max(delays):12.4f}" if delays else f"{'-':>12s}")
                emit(f"{name:24s}" + "".join(columns) + (f"  ({len(notes)} notes)" if notes else ""))
                continue
            emit()
            emit(f"CELL {name}")
            for kind in KINDS:
                if kind in stats:
                    text, where = describe(kind, stats[kind])
                    emit(f"  {kind:16s}{text}")
                    if where:
                        emit(f"  {'':16s}  at " + " ".join(part for part in where[1:] if part))
            for note in notes:
                emit(f"  {note}")
            if args.detail:
                for label, entry in sorted(tables.items(), key=lambda item: -abs(item[1].abs_max[0])):
                    text, where = describe(entry.abs_max[3][0], entry)
                    if where:
                        emit(f"    {label}: " + " ".join(part for part in (text, where[2]) if part))

        emit()
        emit(f"SUMMARY over {len(selected)} cells")
        for kind in KINDS:
            if kind in summary:
                text, where = describe(kind, summary[kind])
                changed = f"cells over {CELL_CHANGED:.0%}: {summary[kind].cells_changed}/{summary[kind].cells}"
                emit(f"  {kind:16s}{text}  {changed}")
                if not where:
                    continue
                emit(f"  {'':16s}  abs max at " + " ".join(part for part in where if part and part != kind))
                if summary[kind].rel_max:
                    place = summary[kind].rel_max[1]
                    emit(f"  {'':16s}  rel max at " + " ".join(part for part in place if part and part != kind))
    except LibertyError as error:
        print(f"compare_liberty: error: {error}", file=sys.stderr)
        return 1

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
