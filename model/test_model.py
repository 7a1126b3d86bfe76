import random
from fractions import Fraction

import pytest

import area_error
import gen_vectors
import line_time
import windward_model as model
from windward_model import SUBPIXELS, Record

AREA_ERROR_BOUND = 78                       # square sub-pixels per pixel


def make_record(y0, y1, xl0, xr0, xl1, xr1, serial=0):
    record = Record(y0, y1, xl0, xr0, xl1, xr1, serial)
    assert not model.record_flags(record, None, 1 << 14)
    record.compute_slopes()
    return record


def pixels(value):
    return value * SUBPIXELS


# EXACT AREA

def clamped_integral(x_top, x_bottom, y_top, y_bottom, low, high):
    """Integral over y of clamp(x(y), low, high) - low, for x linear in y."""
    cuts = [y_top, y_bottom]
    if x_top != x_bottom:
        for level in (low, high):
            t = Fraction(level - x_top) / (x_bottom - x_top)
            if 0 < t < 1:
                cuts.append(y_top + t * (y_bottom - y_top))
    cuts.sort()

    def clamped(y):
        x = x_top + (x_bottom - x_top) * (y - y_top) / (y_bottom - y_top)
        return min(max(x, low), high) - low

    return sum(((clamped(a) + clamped(b)) * Fraction(b - a) / 2 for a, b in zip(cuts, cuts[1:])), Fraction(0))


def exact_area(record, line, pixel):
    top = max(record.y0, SUBPIXELS * line)
    bottom = min(record.y1, SUBPIXELS * line + SUBPIXELS)
    if bottom <= top:
        return Fraction(0)
    height = record.y1 - record.y0

    def true_x(x0, x1, y):
        return x0 + Fraction((x1 - x0) * (y - record.y0), height)

    low = SUBPIXELS * pixel
    high = low + SUBPIXELS
    left = clamped_integral(true_x(record.xl0, record.xl1, top), true_x(record.xl0, record.xl1, bottom),
                            top, bottom, low, high)
    right = clamped_integral(true_x(record.xr0, record.xr1, top), true_x(record.xr0, record.xr1, bottom),
                             top, bottom, low, high)
    return right - left


def random_record(rng):
    height = rng.choice([rng.randint(1, 16), rng.randint(1, 64), rng.randint(64, 400)])
    y0 = rng.randint(0, pixels(3))
    reach = min(SUBPIXELS * height - 1, pixels(rng.choice([2, 20, 150])))
    left_x0 = rng.choice([rng.randint(pixels(40), pixels(1800)), rng.randint(pixels(2000), pixels(2047))])
    right_x0 = left_x0 + rng.choice([0, rng.randint(1, 80), rng.randint(0, pixels(3)), rng.randint(0, pixels(40))])
    left_x1 = left_x0 if rng.random() < 0.1 else max(0, left_x0 + rng.randint(-reach, reach))
    right_low = max(left_x1, right_x0 - reach)
    right_high = right_x0 + reach
    if rng.random() < 0.2:
        right_high = max(right_low, min(right_high, left_x1 + rng.randint(0, 40)))
    right_x1 = rng.randint(right_low, right_high)
    return make_record(y0, y0 + height, left_x0, right_x0, left_x1, right_x1)


# COVERAGE ARITHMETIC

def test_edge_ends_are_exact():
    rng = random.Random(3)
    for _ in range(2000):
        height = rng.randint(1, (1 << 20) - 1)
        x0 = rng.randint(0, (1 << 20) - 1)
        x1 = max(0, min((1 << 20) - 1, x0 + rng.randint(-SUBPIXELS * height + 1, SUBPIXELS * height - 1)))
        edge_slope = model.slope(x0, x1, height)
        assert abs(edge_slope) < 1 << 30
        assert model.edge_x(x0, edge_slope, 0, 0) == x0
        assert model.edge_x(x0, edge_slope, 0, height) == x1


def test_area_error_within_bound():
    rng = random.Random(11)
    worst = 0
    checked = 0
    for _ in range(300):
        record = random_record(rng)
        panel_lines = (record.y1 - 1) // SUBPIXELS + 2
        coverage = model.cover_panel([record], panel_lines, 8)
        assert coverage.status == 0
        for line in range(panel_lines):
            lows = [record.left_x(y) for y in (record.y0, record.y1)]
            highs = [record.right_x(y) for y in (record.y0, record.y1)]
            first = max(0, min(lows) // SUBPIXELS - 1)
            last = min(model.LINE_PIXELS - 1, max(highs) // SUBPIXELS + 1)
            for pixel in range(first, last + 1):
                error = abs(coverage.areas[line][pixel] - exact_area(record, line, pixel))
                worst = max(worst, error)
                checked += 1
            outside = coverage.areas[line][:first] + coverage.areas[line][last + 1:]
            assert not any(outside)
    print(f"worst area error {float(worst):.3f} square sub-pixels over {checked} pixels")
    assert checked > 10000
    assert worst <= AREA_ERROR_BOUND


def output_pixel(words, pixel):
    word = pixel // 64
    return sum((words[32 * plane + word] >> pixel % 64 & 1) << plane for plane in range(model.PLANES))


@pytest.mark.parametrize("lanes", [4, 8])
def test_listed_miss_slanted_record_two_levels_below_exact_rounding(lanes):
    # Exact rounding gives 175 here, two levels above the block.
    record = make_record(506, 633, 1594, 1686, 252, 1759)
    result = model.WindwardModel(lanes=lanes, panel_lines=64).run(record.beats(last=True))
    assert result.status == 0
    assert result.panels[0].coverage.areas[8][26] == 2784
    assert output_pixel(result.lines[8], 26) == 173

    exact = exact_area(record, 8, 26)
    assert exact == Fraction(356352, 127)
    assert area_error.exact_gray(exact) == 175


def test_gray_error_within_stated_bound():
    assert area_error.gray_error_bound(1) == 5
    rng = random.Random(31)
    covered = 0
    differing = 0
    for _ in range(2):
        records, _ = area_error.random_panel(rng, 96)
        coverage = model.cover_panel(records, 96, 8)
        for line in range(96):
            truths = area_error.exact_line(records, line, 8)
            rendered = {pixel for pixel, area in enumerate(coverage.areas[line]) if area}
            assert rendered <= set(truths)
            for pixel, truth in truths.items():
                if truth.area == 0 and coverage.areas[line][pixel] == 0:
                    continue
                covered += 1
                error = abs(coverage.gray[line][pixel] - area_error.exact_gray(truth.area))
                assert error <= area_error.gray_error_bound(truth.records), (line, pixel)
                differing += error > 0
    print(f"{differing} of {covered} covered pixels differ from the exactly rounded area")
    assert covered > 10000
    assert differing > 0


# SWEEP LIMITS

def test_nine_narrow_shapes_render_alone():
    shapes = []
    for index in range(9):
        left = pixels(128 + 7 * index) + 10
        shapes.append(make_record(20, 150, left, left + 220, left + 30, left + 230))
    assert {model.bucket_key(shape, 0) for shape in shapes} == {2}

    alone = [model.cover_panel([shape], 3, 8).areas for shape in shapes]
    expected = [[sum(areas[line][pixel] for areas in alone) for pixel in range(model.LINE_PIXELS)]
                for line in range(3)]
    assert any(any(line) for line in expected)

    rng = random.Random(5)
    for _ in range(6):
        order = shapes[:]
        rng.shuffle(order)
        together = model.cover_panel(order, 3, 8)
        assert together.status == 0
        assert together.areas == expected


def test_group_keeps_first_eight_candidates():
    strips = [make_record(pixels(1) + 6 * index, pixels(1) + 6 * index + 5,
                          pixels(600), pixels(700), pixels(600), pixels(700), index) for index in range(10)]
    coverage = model.cover_panel(strips, 2, 8)
    assert coverage.status & model.SLICE_OVERFLOW
    eight = model.cover_panel(strips[:8], 2, 8)
    assert coverage.areas[1] == eight.areas[1]


# EDGE LISTS

def test_copy_of_record_not_started_on_first_line():
    # The short record stops an early walk in the same bucket before it reaches the tall one.
    short = make_record(pixels(5), pixels(7), pixels(262), pixels(270), pixels(262), pixels(270), 0)
    tall = make_record(pixels(9) + 17, pixels(84) + 5, pixels(300), pixels(340), pixels(420) + 9, pixels(470), 1)
    assert model.bucket_key(short, 0) == model.bucket_key(tall, 0)
    coverage = model.cover_panel([short, tall], 96, 8)
    assert coverage.status == 0
    assert coverage.banks[1].records == [tall]
    assert coverage.banks[1].copies == 1
    for line in range(96):
        total = sum(coverage.areas[line])
        exact = sum(exact_area(record, line, pixel) for record in (short, tall) for pixel in range(250, 480))
        assert abs(total - exact) <= 2 * AREA_ERROR_BOUND
        assert (total > 0) == (line in (5, 6) or 9 <= line <= 84)


def test_copy_of_copy_across_three_bands():
    tall = make_record(pixels(40), pixels(150), pixels(100), pixels(110), pixels(700), pixels(730))
    coverage = model.cover_panel([tall], 160, 8)
    assert [len(bank.records) for bank in coverage.banks] == [1, 1, 1]
    for line in range(40, 150):
        assert sum(coverage.areas[line]) > 0
    assert not any(sum(coverage.areas[line]) for line in range(150, 160))


def test_copies_are_prepended_in_walk_order():
    slivers = [make_record(pixels(50) + 16 * index, pixels(66), pixels(1536) + 4 + 56 * index,
                           pixels(1536) + 44 + 56 * index, pixels(1536) + 4 + 56 * index,
                           pixels(1536) + 44 + 56 * index, index) for index in range(9)]
    late = make_record(pixels(64) + 3, pixels(65), pixels(1570), pixels(1580), pixels(1570), pixels(1580), 9)
    coverage = model.cover_panel(slivers + [late], 66, 8)
    key = model.bucket_key(slivers[0], 1)
    assert list(coverage.banks[1].bucket(key)) == slivers[::-1] + [late]
    assert coverage.status == model.SLICE_OVERFLOW

    # Nine slivers share one group, so the last in walk order is left out of it.
    without_last = model.cover_panel(slivers[:8] + [late], 66, 8)
    without_first = model.cover_panel(slivers[1:] + [late], 66, 8)
    assert without_last.status == without_first.status == 0
    assert coverage.areas[60] == without_last.areas[60] != without_first.areas[60]
    assert coverage.areas[64] == without_first.areas[64] != without_last.areas[64]


def test_full_band_discards_and_keeps_later_bands():
    records = []
    for index in range(90):
        line = 2 * (index // 30)
        left = pixels(60 * (index % 30) + 5)
        records.append(make_record(pixels(line) + 8, pixels(line) + 40, left, left + pixels(2), left,
                                   left + pixels(2), index))
    for index in range(3):
        left = pixels(400 * index + 100)
        records.append(make_record(pixels(66), pixels(68), left, left + pixels(9), left, left + pixels(9), 90 + index))

    coverage = model.cover_panel(records, 70, 8)
    assert coverage.status == model.LIST_FULL
    assert coverage.banks[0].records == records[:85]
    assert coverage.banks[0].discarded == records[85:90]
    assert coverage.banks[1].records == records[90:]

    for record in records:
        line = record.y0 // SUBPIXELS
        pixel = record.xl0 // SUBPIXELS
        rendered = coverage.areas[line][pixel] > 0
        assert rendered == (record not in records[85:90])


def test_record_checks():
    good = make_record(pixels(2), pixels(3), pixels(10), pixels(20), pixels(10), pixels(20))
    flat = Record(pixels(2), pixels(3), pixels(10), pixels(90), pixels(80), pixels(90))
    inverted = Record(pixels(2), pixels(3), pixels(30), pixels(20), pixels(10), pixels(20))
    below = Record(pixels(4) + 1, pixels(5), pixels(10), pixels(20), pixels(10), pixels(20))
    early = Record(pixels(1), pixels(2), pixels(30), pixels(40), pixels(30), pixels(40))
    after = Record(pixels(3), pixels(4), pixels(50), pixels(60), pixels(50), pixels(60))
    beats = []
    for record in (good, flat, inverted, below, early, after):
        beats += record.beats()
    beats[-1] = (beats[-1][0], 1)
    panels = model.read_panels(beats, 4)
    assert panels[0].status == model.BAD_RECORD | model.ORDER
    assert [record.y0 for record in panels[0].records] == [good.y0, after.y0]


# WARP

def random_gray_panel(rng, lines):
    return [[rng.randrange(256) for _ in range(model.LINE_PIXELS)] for _ in range(lines)]


def uniform_nodes(dx, dy):
    return [dx] * model.GRID_NODES, [dy] * model.GRID_NODES


@pytest.mark.parametrize("lanes", [8, 4])
def test_zero_grid_is_identity(lanes):
    panel = random_gray_panel(random.Random(1), 3)
    nodes = model.grid_nodes([0] * 256, model.RESET_PARAMETERS)
    for line in range(3):
        assert model.warp_line(panel, line, nodes, lanes) == (panel[line], 0)


@pytest.mark.parametrize("shift", [1, -1])
def test_whole_line_shift(shift):
    panel = random_gray_panel(random.Random(2), 4)
    grid = [(shift * SUBPIXELS & 0xFFFF) << 16] * 256
    nodes = model.grid_nodes(grid, model.ParameterSet(grid_base=3, vweight=20))
    for line in range(4):
        source = line + shift
        expected = panel[source] if 0 <= source < 4 else [0] * model.LINE_PIXELS
        assert model.warp_line(panel, line, nodes, 8) == (expected, 0)


def test_out_of_bound_dx_sets_window_clamp():
    panel = random_gray_panel(random.Random(4), 2)
    dx = [pixels(100) if node % 2 else -pixels(100) for node in range(model.GRID_NODES)]
    _, status = model.warp_line(panel, 0, (dx, [0] * model.GRID_NODES), 8)
    assert status == model.WINDOW_CLAMP


@pytest.mark.parametrize("lanes", [8, 4])
def test_dx_change_at_bound_never_clamps(lanes):
    bound = 64 * (16 - lanes) // lanes - 2
    panel = random_gray_panel(random.Random(6), 2)
    for step in (bound, -bound):
        dx = [step * SUBPIXELS * (node % 2) - pixels(bound // 2) for node in range(model.GRID_NODES)]
        for offset in range(0, SUBPIXELS, 7):
            shifted = [value + offset for value in dx]
            _, status = model.warp_line(panel, 0, (shifted, [0] * model.GRID_NODES), lanes)
            assert status == 0


def test_dy_beyond_one_line_is_clamped():
    panel = random_gray_panel(random.Random(7), 3)
    _, status = model.warp_line(panel, 1, uniform_nodes(0, SUBPIXELS + 1), 8)
    assert status == model.DISP_CLAMP
    clamped, _ = model.warp_line(panel, 1, uniform_nodes(0, SUBPIXELS + 30), 8)
    assert clamped == panel[2]


# DOSE AND PLANES

def test_unit_gain_is_identity():
    values = list(range(256)) * 8
    assert model.dose_line(values, 0x200) == values
    assert model.dose_line([255, 128, 1], 0x3FF) == [255, 255, 2]


def test_plane_word_layout():
    rng = random.Random(8)
    values = [rng.randrange(256) for _ in range(model.LINE_PIXELS)]
    words = model.plane_words(values)
    assert len(words) == model.LINE_WORDS
    for plane in range(8):
        for word in range(32):
            for bit in range(0, 64, 9):
                assert words[32 * plane + word] >> bit & 1 == values[64 * word + bit] >> plane & 1


# TOP

def test_parameter_switch_applies_at_its_line():
    record = make_record(0, pixels(8), 0, pixels(2048), 0, pixels(2048))
    switches = [model.Switch(2, model.ParameterSet(gain=0x100)), model.Switch(5, model.ParameterSet(gain=0x80))]
    result = model.WindwardModel(panel_lines=8, switches=switches).run(record.beats(last=True))
    levels = [result.panels[0].dosed[line][100] for line in range(8)]
    assert levels == [255, 255, 128, 128, 128, 64, 64, 64]
    assert all(len(line) == model.LINE_WORDS for line in result.lines)


# REGISTERS

def test_revision_of_this_release():
    assert model.WindwardModel(lanes=4).revision() == 0x0000_0200
    assert model.WindwardModel(lanes=8).revision() == 0x0000_0200


def test_revision_fields():
    assert model.WindwardModel(lanes=4, metal_revision=0xFF).revision() == 0x0000_02FF
    assert model.WindwardModel(lanes=4, metal_revision=1).revision() == 0x0000_0201
    assert model.WindwardModel(lanes=8, base_revision=2, metal_revision=0x5A).revision() == 0x0000_025A
    for fields in ({"base_revision": 0x100}, {"metal_revision": 0x100}, {"metal_revision": -1}):
        with pytest.raises(ValueError):
            model.WindwardModel(lanes=4, **fields)


def test_cases_carry_the_revision():
    case = gen_vectors.ring_case()
    lines, status, _ = gen_vectors.run_case(case)
    meta = gen_vectors.case_files(case, lines, status)["meta.hex"]
    assert meta[8] == "00000200"


# EIGHT-LANE COPIES OF THE CASES

def test_lane_copies_end_as_built():
    for case in gen_vectors.lane_cases(8):
        assert case.lanes == 8
        if case.name == "copies":
            continue
        _, status, _ = gen_vectors.run_case(case)
        assert status == case.status, case.name


def test_copies_at_eight_lanes_overflow_only_in_the_slivers():
    case = gen_vectors.copies_case(8)
    gen_vectors.check_copies(case)
    slivers = [record for record in gen_vectors.copies_records(8) if record.y0 >= pixels(50)
               and record.xl0 >= pixels(1536) and record.xr0 - record.xl0 == 16]
    assert len(slivers) == 9
    assert {(record.xl0 // SUBPIXELS) // 8 for record in slivers} == {1536 // 8}
    assert max(record.xr0 for record in slivers) > pixels(1536 + 6)


@pytest.mark.parametrize("lanes", [4, 8])
def test_layered_panels_fill_groups_at_both_lane_counts(lanes):
    case = gen_vectors.limits_case(lanes)
    gen_vectors.check_stacked(case)
    fullest = 0
    end_lanes = set()
    for records in gen_vectors.stacked_panels(lanes):
        for record in records:
            record.compute_slopes()
        coverage = model.cover_panel(records, 4, lanes)
        for line in range(4):
            bucket_slices, _ = model.walk_line(coverage.banks[0], line, lanes, None)
            for active in line_time.group_sets(bucket_slices, lanes).values():
                fullest = max(fullest, len(active))
                for piece in active:
                    end_lanes |= {(edge.hi - 1) // SUBPIXELS % lanes for edge in (piece.left, piece.right)}
    assert fullest == model.GROUP_SLICES
    assert end_lanes == set(range(lanes))


# LINE TIME EVENTS

def windows_of(nodes, lanes, line=4):
    windows = []
    for group_start in range(0, model.LINE_PIXELS, lanes):
        sources, _ = model.group_sources(nodes, line, group_start, lanes)
        windows.append(line_time.window_needs(sources))
    return windows


@pytest.mark.parametrize("dx", [0, pixels(8), -pixels(16)])
def test_whole_word_shift_never_misses(dx):
    assert line_time.fetch_misses(windows_of(uniform_nodes(dx, 0), 8)) == []


def test_window_needs_follow_the_lanes():
    sources = [(x, 20, 0, 0) for x in (79, 80, 81, 82, 83, 84, 85, 87)]
    assert line_time.window_needs(sources) == (9, 0b111)
    sources = [(79 + lane, 20, 0, 0) for lane in range(8)]
    assert line_time.window_needs(sources) == (9, 0b011)
    sources = [(8 * 10 + lane, 0, 0, 0) for lane in range(8)]
    assert line_time.window_needs(sources) == (10, 0b001)
    sources = [(-1 + lane, 10, 0, 0) for lane in range(8)]
    assert line_time.window_needs(sources) == (-1, 0b010)


def test_dx_crossing_zero_upward_misses():
    # dx rises from -0.5 to +0.5 pixel over node 10, so the window jumps by two words once.
    dx = [-32] * 10 + [32] * 22
    misses = line_time.fetch_misses(windows_of((dx, [0] * model.GRID_NODES), 8))
    assert misses and all(75 <= group <= 90 for group in misses[1:])
    flat = line_time.fetch_misses(windows_of(uniform_nodes(-32, 0), 8))
    assert len(flat) < len(misses)


def test_sustained_workload_counts_at_eight_lanes():
    case = gen_vectors.workload_case(8)
    counts = line_time.count_case(case)
    for line in range(5, 70):
        assert counts[line].misses == 4
        assert counts[line].miss_groups == [0, 85, 87, 176]
        assert counts[line].walk_stalls == 0
        assert counts[line].extra_passes == 0
        assert line_time.predicted_line_cycles(counts, line) == 268


@pytest.mark.parametrize("make_case", [gen_vectors.line_budget_case, gen_vectors.line_budget_shift_case])
def test_line_budget_cases_take_the_coverage_period(make_case):
    case = make_case(8)
    counts = line_time.count_case(case)
    for line in range(5, case.panel_lines - 2):
        assert counts[line].misses == counts[line].walk_stalls == counts[line].extra_passes == 0
        assert line_time.predicted_line_cycles(counts, line) == 264
        assert line_time.loop_cycles(counts[line - 1], counts[line]) == 514


def test_shifted_grid_reads_two_words_and_slides():
    case = gen_vectors.line_budget_shift_case(8)
    nodes = model.grid_nodes(case.grid, model.RESET_PARAMETERS)
    windows = windows_of(nodes, 8)
    assert [base for base, _ in windows] == list(range(-1, model.LINE_WORDS - 1))
    assert windows[0][1] == 0b010
    assert all(need == 0b011 for _, need in windows[1:])


def test_loop_binds_when_the_warp_waits_for_the_whole_output(monkeypatch):
    counts = line_time.count_case(gen_vectors.line_budget_case(8))
    monkeypatch.setattr(line_time, "EARLY_START", model.LINE_WORDS + 2)
    with pytest.raises(ValueError):
        line_time.predicted_line_cycles(counts, 10)
