import argparse
import math
import random
import sys
import time
from collections import Counter
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

import windward_model as model
from windward_model import SUBPIXELS, ParameterSet, Record, Switch

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


# The block's lane count, set at the first synthesis
LANES = 4


@dataclass
class Case:
    name: str
    panel_lines: int
    beats: list
    grid: list
    switches: list = field(default_factory=list)
    lanes: int = LANES
    status: int = 0                         # STATUS that the case is built to end with
    folder: str = ""                        # below the cases folder


def pixels(value):
    return round(value * SUBPIXELS)


def stream(panels):
    """Beats of whole panels, each a list of records, with s_axis_tlast on the last record of each."""
    beats = []
    for records in panels:
        for index, record in enumerate(records):
            beats += record.beats(last=index == len(records) - 1)
    return beats


def by_top(records):
    return sorted(records, key=lambda record: record.y0)


# SHAPES

def shape_in_cell(rng, top, bottom, left, right, slant):
    """One record inside the cell [left, right) x [top, bottom), with edges leaning up to slant pixels a line."""
    height = bottom - top
    slack = max(0, min((right - left) // 2, int(slant * height), SUBPIXELS * height - 1))
    kind = rng.choice(["rectangle", "trapezoid", "trapezoid", "parallelogram", "taper"])
    if kind == "rectangle" or slack == 0:
        insets = (0, 0, 0, 0)
    elif kind == "trapezoid":
        insets = tuple(rng.randint(0, slack) for _ in range(4))
    elif kind == "parallelogram":
        shift = rng.randint(1, slack)
        insets = (0, shift, shift, 0) if rng.random() < 0.5 else (shift, 0, 0, shift)
    else:
        insets = (slack, 0, slack, 0) if rng.random() < 0.5 else (0, slack, 0, slack)
    top_left, bottom_left, top_right, bottom_right = insets
    return Record(top, bottom, left + top_left, right - top_right, left + bottom_left, right - bottom_right)


def row_of_shapes(rng, top, bottom, x_start, x_end, width, gap, slant):
    records = []
    x = pixels(x_start) + rng.randrange(SUBPIXELS)
    while True:
        cell = pixels(rng.uniform(*width))
        if x + cell > pixels(x_end):
            return records
        records.append(shape_in_cell(rng, top, bottom, x, x + cell, slant))
        x += cell + pixels(rng.uniform(*gap))


def rows_of_shapes(rng, top, bottom, x_start, x_end, height, spacing, width, gap, slant):
    """Rows of shapes from top down to bottom (sub-pixels); a row may run past bottom."""
    records = []
    y = top
    while y < bottom:
        row_height = pixels(rng.uniform(*height))
        records += row_of_shapes(rng, y, y + row_height, x_start, x_end, width, gap, slant)
        y += row_height + pixels(rng.uniform(*spacing))
    return records


def band_buckets(records, band):
    """Buckets of a band's list that hold a record, copies included."""
    used = set()
    for record in records:
        first_band = record.y0 // model.BAND_HEIGHT
        if first_band == band or (first_band == band - 1 and record.y1 > band * model.BAND_HEIGHT):
            record.compute_slopes()
            used.add(model.bucket_key(record, band))
    return used


def bucket_fillers(rng, records, band, top, bottom):
    """A small record between top and bottom (sub-pixels), clear of all others, in each empty bucket of a band."""
    fillers = []
    for bucket in sorted(set(range(model.BUCKETS)) - band_buckets(records, band)):
        for _ in range(400):
            height = pixels(rng.uniform(0.4, 1.5))
            width = pixels(rng.uniform(3, 14))
            y0 = rng.randrange(top, bottom - height)
            left = bucket * model.BUCKET_WIDTH + rng.randrange(model.BUCKET_WIDTH - width - pixels(2))
            lean = rng.randrange(pixels(1))
            filler = Record(y0, y0 + height, left, left + width, left + lean, left + width + lean)
            if not any(overlapping(filler, other) for other in records + fillers):
                fillers.append(filler)
                break
        else:
            raise RuntimeError(f"no free place for a record in bucket {bucket} of band {band}")
    return fillers


# Thin records in eight layers of one line. A layer is 7 sub-pixels high, so eight slices can share a
# group while no pixel reaches full coverage, and an area counted twice or left out always shows.
STACK_LAYERS = 8
LAYER_PITCH = 8
LAYER_HEIGHT = 7


def layer_record(rng, line, layer, left, top_width, bottom_width):
    top = SUBPIXELS * line + LAYER_PITCH * layer
    lean = rng.randint(-pixels(3), pixels(3))
    xl0 = left + max(0, -lean)
    return Record(top, top + LAYER_HEIGHT, xl0, xl0 + top_width, xl0 + lean, xl0 + lean + bottom_width)


def layered_region(rng, line, start, end, wide_layers, lanes):
    """Wide records in the top layers over start to end (pixels), short ones in the layers below them."""
    records = []
    for layer in range(wide_layers):
        width = pixels(end - start - 6)
        records.append(layer_record(rng, line, layer, pixels(start) + rng.randrange(SUBPIXELS), width, width))

    # A gap of at least LANES + 1 pixels between the short records of a layer keeps them in different groups,
    # and a record that would be the thirteenth to start in its bucket is left out.
    starts = Counter(min(record.xl0, record.xl1) // model.BUCKET_WIDTH for record in records)
    for layer in range(wide_layers, STACK_LAYERS):
        x = pixels(start + 12) + rng.randrange(pixels(4))
        while True:
            top_width = rng.randint(pixels(1), pixels(8))
            bottom_width = max(0, top_width + rng.randint(-pixels(3), pixels(3)))
            record = layer_record(rng, line, layer, x, top_width, bottom_width)
            right = max(record.xr0, record.xr1)
            if right > pixels(end - 4):
                break
            bucket = min(record.xl0, record.xl1) // model.BUCKET_WIDTH
            if starts[bucket] < model.BUCKET_SET_SLICES:
                starts[bucket] += 1
                records.append(record)
            x = right + rng.randint(pixels(lanes + 1), pixels(16))
    return records


def layered_cluster(rng, line, start):
    """One short record in every layer within a few pixels, so that many edges cross the same pixels."""
    records = []
    for layer in range(STACK_LAYERS):
        width = rng.randint(pixels(2), pixels(9))
        left = pixels(start) + rng.randrange(pixels(6))
        records.append(layer_record(rng, line, layer, left, width, width + rng.randint(-pixels(2), pixels(2))))
    return records


# GRIDS

def grid_word(dx, dy):
    return (dy & 0xFFFF) << 16 | (dx & 0xFFFF)


def smooth_grid(rows, dx_amplitude, dy_amplitude):
    grid = [0] * 256
    for row in rows:
        for node in range(model.GRID_NODES):
            dx = round(dx_amplitude * SUBPIXELS * math.sin(2 * math.pi * node / 11.3 + 0.9 * row))
            dy = round(dy_amplitude * SUBPIXELS * math.cos(2 * math.pi * node / 17.1 + 0.7 * row))
            grid[32 * row + node] = grid_word(dx, dy)
    return grid


# CASES

def workload_case(lanes):
    rng = random.Random(1007)
    panel_lines = 72
    records = rows_of_shapes(rng, pixels(0.6), pixels(panel_lines), 0, 2048, height=(2, 14), spacing=(1.1, 5),
                             width=(10, 240), gap=(2, 30), slant=2.5)
    grid = smooth_grid(range(2), dx_amplitude=1.5, dy_amplitude=0.4)
    switches = [Switch(0, ParameterSet(gain=0x230, grid_base=0, vweight=24))]
    return Case("workload" if lanes == LANES else f"workload_lanes{lanes}", panel_lines, stream([by_top(records)]),
                grid, switches, lanes)


def backpressure_case(lanes=LANES):
    rng = random.Random(1002)
    panel_lines = 6
    records = rows_of_shapes(rng, pixels(0.3), pixels(panel_lines), 0, 2048, height=(0.5, 2.5), spacing=(1.05, 1.5),
                             width=(10, 120), gap=(3, 60), slant=3)
    grid = smooth_grid(range(2), dx_amplitude=1.2, dy_amplitude=0.3)
    return Case("backpressure", panel_lines, stream([by_top(records)]), grid, lanes=lanes)


def param_switch_case(lanes=LANES):
    rng = random.Random(1003)
    panel_lines = 12
    records = [Record(0, pixels(panel_lines), 0, pixels(20), 0, pixels(20))]
    records += row_of_shapes(rng, 0, pixels(panel_lines), 22, 2048, width=(12, 60), gap=(1.5, 7), slant=3)
    grid = [0] * 256
    offsets = [(0.25, 0.0), (-1.5, 0.25), (2.0, 0.0), (-0.75, -0.5), (1.25, -0.25), (-2.5, 0.5), (0.75, 0.375),
               (3.0, -0.125)]
    for row, (dx, dy) in enumerate(offsets):
        for node in range(model.GRID_NODES):
            ripple = 0.2 * math.sin(node * 0.7 + row)
            grid[32 * row + node] = grid_word(pixels(dx + ripple), pixels(dy + ripple / 2))

    # The upper four rows differ from the lower four, and base 7 pairs row 7 with itself.
    switches = [
        Switch(2, ParameterSet(gain=0x0C0, grid_base=1, vweight=16)),
        Switch(6, ParameterSet(gain=0x3FF, grid_base=5, vweight=24)),
        Switch(10, ParameterSet(gain=0x155, grid_base=7, vweight=40)),
    ]
    return Case("param_switch", panel_lines, stream([by_top(records)]), grid, switches, lanes)


def miss_case(lanes=LANES):
    rng = random.Random(1004)
    panel_lines = 10
    records = row_of_shapes(rng, pixels(0.2), pixels(panel_lines), 0, 2048, width=(4, 40), gap=(2, 12), slant=4)

    # Row 0: sources past both line ends, a zigzag at the largest dx change that fits the window (every
    # rising group misses), then one line down and one line up.
    step = 64 * (16 - lanes) // lanes - 2
    zigzag = [0, step, 2 * step, step, 0, -step, -2 * step, -step, 0, step, 0, 0]
    first = [(-40, 0), (-40, 0)] + [(dx, 0) for dx in zigzag] + [(0, 1)] * 6 + [(0.5, -1)] * 6 + [(0, 0)] * 4
    first += [(40, 0), (40, 0)]

    # Row 2: dx changes far beyond the window and dy beyond one line, then one line down for the last line.
    beyond = min(250, step + 60)
    second = [(beyond if node % 2 else -beyond, 0) for node in range(12)] + [(0, 1.4), (0, 1.4), (0, 0), (0, -1.4)]
    second += [(3, 0)] * 10 + [(0, 1)] * 6
    half_down = [(-2, 0.5)] * 26 + [(0, 1)] * 6

    grid = [0] * 256
    for row, nodes in ((0, first), (2, second), (3, half_down)):
        for node, (dx, dy) in enumerate(nodes):
            grid[32 * row + node] = grid_word(pixels(dx), pixels(dy))
    switches = [Switch(5, ParameterSet(grid_base=2, vweight=8))]
    return Case("miss", panel_lines, stream([by_top(records)]), grid, switches, lanes,
                status=model.WINDOW_CLAMP | model.DISP_CLAMP)


def copies_records(lanes, with_slivers=True):
    rng = random.Random(1005)
    band_top = model.BAND_HEIGHT
    records = []

    # Tall records leaning right, one column of the family each
    # One ends on the band boundary and is not copied, the next runs one sub-pixel into band 1.
    starts = [0, 9, 0, 20, 33, 5, 48, 63, 12, 0]
    ends = [66, 65, 70, 64, 64 + 1 / SUBPIXELS, 68, 65.5, 64.6, 69, 66]
    for index, (start, end) in enumerate(zip(starts, ends)):
        y0 = pixels(start) + rng.randrange(SUBPIXELS)
        y1 = pixels(end)
        left = pixels(10 + 56 * index) + 4 * y0
        records.append(Record(y0, y1, left, left + pixels(36), left + 4 * (y1 - y0), left + pixels(36) + 4 * (y1 - y0)))

    # Tall records leaning left
    for index in range(8):
        y0 = pixels(rng.uniform(0, 40))
        y1 = pixels(rng.uniform(64.5, 68))
        left = pixels(1110 + 50 * index) - 3 * y0
        records.append(Record(y0, y1, left, left + pixels(30), left - 3 * (y1 - y0), left + pixels(30) - 3 * (y1 - y0)))

    # Nine slivers in one group, copied in reverse
    slivers = []
    for index in range(9):
        left = pixels(1536) + 4 + (lanes * SUBPIXELS - 16) // 9 * index
        slivers.append(Record(pixels(50) + 16 * index, pixels(66), left, left + 16, left, left + 16))

    # Short records in band 0 and stream records of band 1 beside the copies
    records += rows_of_shapes(rng, pixels(0.5), pixels(63), 1620, 1830, height=(2, 9), spacing=(1.2, 4),
                              width=(10, 70), gap=(3, 25), slant=2)
    for index in range(9):
        y0 = band_top + pixels(rng.uniform(0.05, 1.2))
        y1 = y0 + pixels(rng.uniform(0.3, 0.8))
        left = pixels(10 + 56 * index + 36 + 4) + 4 * y0
        records.append(Record(y0, y1, left, left + pixels(12), left + 4 * (y1 - y0), left + pixels(12) + 4 * (y1 - y0)))
    records += row_of_shapes(rng, band_top + pixels(0.4), band_top + pixels(1.9), 1840, 2048, width=(10, 60),
                             gap=(3, 20), slant=2)

    # Every bucket of both bands gets a record. Those of band 0 start late in the band, so they take record
    # numbers above any that the next panel uses.
    records += bucket_fillers(rng, records + slivers, 0, pixels(46), pixels(63))
    records += bucket_fillers(rng, records + slivers, 1, band_top, pixels(66))
    if with_slivers:
        records += slivers
    return by_top(records)


def copies_sparse_panel():
    """Four records, one of them copied into band 1: the panel after the copies panel reuses both banks and
    leaves most of their buckets empty."""
    return [
        Record(pixels(3), pixels(5.5), pixels(20), pixels(48), pixels(22), pixels(50)),
        Record(pixels(20), pixels(21.25), pixels(100), pixels(140), pixels(101), pixels(141)),
        Record(pixels(30), pixels(31), pixels(70), pixels(75), pixels(70), pixels(75)),
        Record(pixels(40), pixels(65), pixels(150), pixels(180), pixels(175), pixels(205)),
    ]


def copies_case(lanes=LANES):
    grid = smooth_grid(range(2), dx_amplitude=0.8, dy_amplitude=0.2)
    records = copies_records(lanes)
    return Case("copies", 66, stream([records, copies_sparse_panel()]), grid, lanes=lanes,
                status=model.SLICE_OVERFLOW)


def stacked_panels(lanes):
    """Two four-line panels of layered records: groups of seven and eight slices whose crossing edges end in
    every lane, and pixels crossed by many edges."""
    rng = random.Random(1008)
    panels = []
    layouts = [([(0, 118, 250, 6), (2, 630, 760, 7)], [(1, 400), (3, 900)]),
               ([(1, 1210, 1330, 4), (3, 1780, 1900, 5)], [(0, 1500), (2, 200)])]
    for regions, clusters in layouts:
        records = []
        for line, start, end, wide_layers in regions:
            records += layered_region(rng, line, start, end, wide_layers, lanes)
        for line, start in clusters:
            records += layered_cluster(rng, line, start + rng.randrange(40))
        panels.append(by_top(records))
    return panels


def limits_case(lanes=LANES):
    rng = random.Random(1006)
    panel_lines = 4
    first = []

    # Nine narrow shapes at a 7-pixel pitch in bucket 2
    for index in range(9):
        left = pixels(128 + 7 * index) + 10
        first.append(Record(pixels(0.3), pixels(3.6), left, left + pixels(3.4), left + pixels(0.5), left + pixels(3.9)))

    # Ten stacked strips on line 1 across buckets 9 and 10: group and carry limits
    for index in range(10):
        top = pixels(1) + 6 * index
        first.append(Record(top, top + 5, pixels(600), pixels(700.5), pixels(600), pixels(700.5)))

    # Thirteen records whose left edges start in bucket 20
    for index in range(13):
        left = pixels(1280 + 4.75 * index)
        first.append(Record(pixels(2.2), pixels(3.1), left, left + pixels(2), left, left + pixels(2)))

    # Past the line end and across it
    first.append(Record(pixels(0.5), pixels(2.5), pixels(2100), pixels(2110), pixels(2100), pixels(2110)))
    first.append(Record(pixels(1.5), pixels(3.5), pixels(2040), pixels(2060), pixels(2041), pixels(2061)))
    first = by_top(first)

    # Bad and out-of-order records, with ignored bits set
    beats = []
    for index, record in enumerate(first):
        beats += record.beats(spare_bits=(index % 16, 15 - index % 16), first_beat_last=index == 3)
        if index == 12:
            beats += Record(pixels(1), pixels(1), pixels(50), pixels(60), pixels(50), pixels(60)).beats()
            beats += Record(pixels(1), pixels(2), pixels(70), pixels(60), pixels(70), pixels(80)).beats()
            beats += Record(pixels(1), pixels(2), pixels(20), pixels(90), pixels(85), pixels(90)).beats()
            beats += Record(pixels(4) + 1, pixels(5), pixels(50), pixels(60), pixels(50), pixels(60)).beats()
        if index == 30:
            beats += Record(pixels(0.5), pixels(1), pixels(300), pixels(310), pixels(300), pixels(310)).beats()
    beats[-1] = (beats[-1][0], 1)

    # A full band: the last five records are discarded
    full = []
    for index in range(90):
        line = index // 23
        left = pixels(88 * (index % 23) + 7 + 3 * line)
        full.append(Record(pixels(line) + 5 + index % 9, pixels(line) + 60, left, left + pixels(30), left + pixels(2),
                           left + pixels(31)))
    third = rows_of_shapes(rng, pixels(0.5), pixels(panel_lines), 0, 2048, height=(0.6, 1.5), spacing=(1.05, 1.4),
                           width=(20, 90), gap=(10, 80), slant=2)
    beats += stream([by_top(full), by_top(third)] + stacked_panels(lanes))
    status = model.BAD_RECORD | model.ORDER | model.LIST_FULL | model.SLICE_OVERFLOW
    return Case("limits", panel_lines, beats, smooth_grid(range(2), 0.5, 0.1), lanes=lanes, status=status)


def line_budget_case(lanes=LANES):
    """Rectangles with their sides on pixel boundaries over a zero grid, in one band, with a gain switch in the
    middle of the panel."""
    rng = random.Random(1009)
    panel_lines = 42
    records = []
    y = rng.randrange(SUBPIXELS)
    while y < pixels(panel_lines):
        height = rng.randint(40, pixels(8))
        x = rng.randint(0, 30)
        while True:
            width = rng.randint(30, 360)
            if x + width > model.LINE_PIXELS:
                break
            records.append(Record(y, y + height, pixels(x), pixels(x + width), pixels(x), pixels(x + width)))
            x += width + rng.randint(3, 70)
        y += height + rng.randint(20, 160)
    switches = [Switch(20, ParameterSet(gain=0x180))]
    return Case("line_budget", panel_lines, stream([by_top(records)]), [0] * 256, switches, lanes)


# Every source 2.5 pixels to the left: each 8-pixel group then reads words g-1 and g, and the window moves on by one
# word a group. Group 0 finds word -1 outside the line, so no group needs two words at the line start.
SHIFT_DX = -2.5


def line_budget_shift_case(lanes=8):
    """The line budget case over a grid that moves every source by the same dx, so the window needs two words."""
    case = line_budget_case(lanes)
    case.name = "line_budget_shift"
    case.grid = [grid_word(pixels(SHIFT_DX), 0)] * 256
    return case


def reset_case(lanes=LANES):
    rng = random.Random(1007)
    panel_lines = 4
    panels = []
    for _ in range(2):
        panels.append(by_top(rows_of_shapes(rng, pixels(0.2), pixels(panel_lines), 0, 2048, height=(0.6, 1.8),
                                            spacing=(1.05, 1.3), width=(15, 100), gap=(5, 40), slant=2)))
    return Case("reset", panel_lines, stream(panels), smooth_grid(range(2), 0.6, 0.1), lanes=lanes)


def ring_case(lanes=LANES):
    records = [
        Record(pixels(0.25), pixels(1.5), pixels(3), pixels(40), pixels(4), pixels(42)),
        Record(pixels(0.5), pixels(2), pixels(1000), pixels(1010.5), pixels(1003), pixels(1012)),
        Record(pixels(1.1), pixels(1.9), pixels(2000), pixels(2047.5), pixels(2000), pixels(2047.5)),
    ]
    return Case("ring", 2, stream([records]), [0] * 256, lanes=lanes)


def lane_cases(lanes):
    return [backpressure_case(lanes), param_switch_case(lanes), miss_case(lanes), copies_case(lanes),
            limits_case(lanes), line_budget_case(lanes), reset_case(lanes), ring_case(lanes)]


def all_cases():
    """The block's cases, and an 8-lane copy of each but the workload in a folder of its own."""
    copies = []
    for case in lane_cases(8) + [line_budget_shift_case(8)]:
        case.folder = "lanes8"
        copies.append(case)
    return [workload_case(8), workload_case(4)] + lane_cases(LANES) + copies


# RUN AND CHECK

def run_case(case):
    result = model.WindwardModel(case.lanes, case.panel_lines, case.grid, case.switches).run(case.beats)
    return result.lines, result.status, result.panels


def check_reset_neutral(case, lines):
    """A core reset between the two panels must not change the output."""
    for index in range(1, len(case.beats), 2):
        if case.beats[index][1]:
            break
    before, after = case.beats[:index + 1], case.beats[index + 1:]
    first = model.WindwardModel(case.lanes, case.panel_lines, case.grid, case.switches).run(before)
    second = model.WindwardModel(case.lanes, case.panel_lines, case.grid).run(after)
    assert first.lines + second.lines == lines and first.status == second.status == 0, "reset case depends on a reset"


def check_param_switches(case, panels):
    """Every lane must give a different result under the new set on each switch line."""
    engine = model.WindwardModel(case.lanes, case.panel_lines, case.grid, case.switches)
    parameters = engine.parameters_by_line(case.panel_lines)
    coverage = panels[0].coverage
    for switch in case.switches:
        line = switch.line
        results = []
        for chosen in (parameters[line - 1], parameters[line]):
            warped, _ = model.warp_line(coverage.gray, line, model.grid_nodes(case.grid, chosen), case.lanes)
            results.append(model.dose_line(warped, chosen.register_values()[0]))
        old, new = results
        changed = [x for x in range(model.LINE_PIXELS) if old[x] != new[x]]
        lanes_changed = {x % case.lanes for x in changed}
        assert lanes_changed == set(range(case.lanes)), f"switch at line {line} leaves a lane unchanged"
        assert all(old[x] != new[x] for x in range(case.lanes)), f"switch at line {line}: first group unchanged"


def overlapping(first, second):
    """True when two records share area (touching is allowed)."""
    top = max(first.y0, second.y0)
    bottom = min(first.y1, second.y1)
    if top >= bottom:
        return False

    def edge(x0, x1, record):
        return lambda y: x0 + Fraction((x1 - x0) * (y - record.y0), record.y1 - record.y0)

    lefts = [edge(r.xl0, r.xl1, r) for r in (first, second)]
    rights = [edge(r.xr0, r.xr1, r) for r in (first, second)]

    def gap(y):
        return min(right(y) for right in rights) - max(left(y) for left in lefts)

    # The overlap width is concave in y, so its largest value is at an end or where two edges cross.
    heights = {Fraction(top), Fraction(bottom)}
    for pair in (lefts, rights):
        difference_top = pair[0](top) - pair[1](top)
        difference_bottom = pair[0](bottom) - pair[1](bottom)
        if difference_top * difference_bottom < 0:
            heights.add(top + (bottom - top) * difference_top / (difference_top - difference_bottom))
    return max(gap(y) for y in heights) > 0


def check_no_overlap(case, panels):
    for panel in panels:
        records = sorted(panel.records, key=lambda record: record.y0)
        for index, first in enumerate(records):
            for second in records[index + 1:]:
                if second.y0 >= first.y1:
                    break
                assert not overlapping(first, second), f"{case.name}: records {first.serial} and {second.serial} overlap"


def check_copies(case):
    """The slivers must be the only slices beyond the limits in the copies case."""
    records = copies_records(case.lanes, with_slivers=False)
    for record in records:
        record.compute_slopes()
    assert model.cover_panel(records, case.panel_lines, case.lanes).status == 0, "copies case breaks a limit"


def check_stacked(case):
    """The layered panels of the limits case must stay inside every limit."""
    for records in stacked_panels(case.lanes):
        for record in records:
            assert not model.record_flags(record, None, case.panel_lines), "limits case: a layered record is bad"
            record.compute_slopes()
        coverage = model.cover_panel(records, case.panel_lines, case.lanes)
        assert coverage.status == 0, "limits case: a layered panel breaks a limit"


def check_line_budget(case, panels):
    """A line budget case must cross no pixel with an edge, fit one band and move every source by the same dx."""
    assert case.panel_lines <= model.BAND_LINES, "line budget case: more than a band"
    assert len(set(case.grid)) == 1 and case.grid[0] >> 16 == 0, "line budget case: grid not one dx with dy zero"
    if case.name == "line_budget":
        assert not any(case.grid), "line budget case: grid not zero"
    for panel in panels:
        for record in panel.records:
            sides = (record.xl0, record.xr0, record.xl1, record.xr1)
            assert record.xl0 == record.xl1 and record.xr0 == record.xr1 and all(x % SUBPIXELS == 0 for x in sides), \
                f"line budget case: record {record.serial} has an edge inside a pixel"

def describe(case, lines, status, panels, seconds):
    bands = []
    for panel in panels:
        for bank in panel.coverage.banks:
            bands.append(f"{len(bank.records)}" + (f"+{len(bank.discarded)} lost" if bank.discarded else "")
                         + (f" ({bank.copies} copies)" if bank.copies else ""))
    received = sum(panel.received for panel in panels)
    accepted = sum(len(panel.records) for panel in panels)
    return (f"{case.name:17s} lanes {case.lanes}  lines {len(lines):3d}  records {accepted}/{received}  "
            f"switches {len(case.switches)}  status {' '.join(model.flag_names(status))}  "
            f"{seconds:.2f} s\n{'':17s} records per band: {', '.join(bands)}")


def case_files(case, lines, status):
    engine = model.WindwardModel(case.lanes, case.panel_lines, case.grid, case.switches)
    words = [word for line in lines for word in line]
    switch_words = []
    for switch in case.switches:
        switch_words += [switch.line, *switch.parameters.register_values()]
    meta = [len(case.beats), len(words), case.panel_lines, len(case.switches), status, case.lanes, len(lines),
            engine.grid_rows_used(len(lines)), engine.revision()]
    return {
        "beats.hex": [f"{last << 64 | data:017x}" for data, last in case.beats],
        "grid.hex": [f"{word:08x}" for word in case.grid],
        "params.hex": [f"{word:08x}" for word in switch_words],
        "expected.hex": [f"{word:016x}" for word in words],
        "meta.hex": [f"{word:08x}" for word in meta],
    }


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("cases", nargs="*", help="case names, lanes8/NAME for an 8-lane copy (default: all)")
    arguments = parser.parse_args()

    stale = []
    total_lines = 0
    for case in all_cases():
        path_name = f"{case.folder}/{case.name}" if case.folder else case.name
        if arguments.cases and path_name not in arguments.cases:
            continue
        start = time.perf_counter()
        lines, status, panels = run_case(case)
        seconds = time.perf_counter() - start
        if status != case.status:
            sys.exit(f"{path_name}: status {model.flag_names(status)}, built for {model.flag_names(case.status)}")
        if case.name == "param_switch":
            check_param_switches(case, panels)
        if case.name == "copies":
            check_copies(case)
        if case.name == "limits":
            check_stacked(case)
        if case.name == "reset":
            check_reset_neutral(case, lines)
        if case.name.startswith("line_budget"):
            check_line_budget(case, panels)
        if case.name != "limits":
            check_no_overlap(case, panels)
        print(describe(case, lines, status, panels, seconds))
        if case.lanes == LANES:
            total_lines += len(lines)

        folder = arguments.out / case.folder / case.name
        for name, rows in case_files(case, lines, status).items():
            text = "".join(row + "\n" for row in rows)
            path = folder / name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path))
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    print(f"lines over the LANES={LANES} cases: {total_lines}")
    if stale:
        sys.exit("out of date: " + " ".join(stale))


if __name__ == "__main__":
    main()
