import argparse
import random
import time
from collections import Counter
from dataclasses import dataclass
from fractions import Fraction

import windward_model as model
from windward_model import SUBPIXELS, Record

SEED = 2024
PANELS = 8
PANEL_LINES = 128
LINE_WIDTH = model.LINE_PIXELS * SUBPIXELS  # sub-pixels

# Each record may be off by 78 square sub-pixels in a pixel, and records that meet in a pixel add theirs.
RECORD_AREA_ERROR = 78


def gray_error_bound(records):
    """Largest gray difference from the exactly rounded area for a pixel reached by this many records."""
    return RECORD_AREA_ERROR * records * 255 // 4096 + 1


def exact_gray(area):
    return (255 * area.numerator + 2048 * area.denominator) // (4096 * area.denominator)


# RANDOM PANELS

def zone_bounds(rng):
    """Split the line into column zones, so that records of different zones never share area."""
    bounds = []
    left = rng.randint(0, SUBPIXELS * 40)
    while left < LINE_WIDTH - SUBPIXELS * 80:
        right = min(LINE_WIDTH, left + rng.randint(SUBPIXELS * 70, SUBPIXELS * 400))
        bounds.append((left, right))
        left = right + rng.choice([0, 0, rng.randint(1, SUBPIXELS * 30)])
    return bounds


def strip_records(rng, top, bottom, left, right):
    """Records side by side between top and bottom, in [left, right), cut by edges that never cross."""
    height = bottom - top
    reach = SUBPIXELS * height - 1
    lean = rng.choice([0, rng.randint(0, SUBPIXELS * 2), rng.randint(0, reach)])
    cut_top = rng.randint(left, left + (right - left) // 4)
    cut_bottom = max(left, min(right, cut_top + rng.randint(-min(lean, reach), min(lean, reach))))
    cuts = [(cut_top, cut_bottom)]
    for _ in range(rng.randint(1, 6)):
        width = rng.choice([rng.randint(0, 80), rng.randint(SUBPIXELS, SUBPIXELS * 12),
                            rng.randint(SUBPIXELS, SUBPIXELS * 60)])
        top_x = cut_top + width
        bottom_x = cut_bottom + width + rng.randint(-width, width) // 2 + rng.randint(-lean, lean) // 4
        bottom_x = max(cut_bottom, top_x - reach, min(bottom_x, top_x + reach))
        if max(top_x, bottom_x) > right:
            break
        cut_top, cut_bottom = top_x, bottom_x
        cuts.append((cut_top, cut_bottom))

    records = []
    for (left_top, left_bottom), (right_top, right_bottom) in zip(cuts, cuts[1:]):
        if rng.random() < 0.75:
            records.append(Record(top, bottom, left_top, right_top, left_bottom, right_bottom))
    return records


def zone_records(rng, left, right, panel_lines):
    records = []
    top = rng.randint(0, SUBPIXELS * 4)
    while top < SUBPIXELS * panel_lines - 1:
        height = rng.choice([rng.randint(1, 40), rng.randint(1, SUBPIXELS), rng.randint(SUBPIXELS, SUBPIXELS * 6),
                             rng.randint(SUBPIXELS * 6, SUBPIXELS * 40)])
        bottom = min(top + height, SUBPIXELS * panel_lines)
        records += strip_records(rng, top, bottom, left, right)
        top = bottom + rng.choice([0, 0, 0, rng.randint(1, SUBPIXELS * 3)])
    return records


def within_band_limit(records, panel_lines):
    """Drop each record that would take a band, copies included, past its 85 records."""
    counts = Counter()
    kept = []
    for record in records:
        last_line = min(panel_lines, (record.y1 - 1) // SUBPIXELS + 1) - 1
        bands = range(record.y0 // model.BAND_HEIGHT, last_line // model.BAND_LINES + 1)
        if all(counts[band] < model.BANK_RECORDS for band in bands):
            counts.update(bands)
            kept.append(record)
    return kept


def random_panel(rng, panel_lines=PANEL_LINES, lane_counts=(4, 8)):
    """Records of one panel that keep the DMA contract and share no area, and the tries it took."""
    for tries in range(1, 100):
        records = []
        for left, right in zone_bounds(rng):
            records += zone_records(rng, left, right, panel_lines)
        records.sort(key=lambda record: record.y0)
        records = within_band_limit(records, panel_lines)
        for serial, record in enumerate(records):
            assert not model.record_flags(record, None, panel_lines)
            record.serial = serial
            record.compute_slopes()

        # A panel that the coverage would flag breaks a limit of the contract, so it is drawn again.
        if all(model.cover_panel(records, panel_lines, lanes).status == 0 for lanes in lane_counts):
            return records, tries
    raise RuntimeError("no panel within the coverage limits")


# EXACT AREA

def left_mean(top_x, bottom_x, low):
    """Mean over the slice of clamp(x - low, 0, 64) for an edge running straight from top_x to bottom_x."""
    def integral(x):
        if x <= low:
            return Fraction(0)
        if x >= low + SUBPIXELS:
            return Fraction(SUBPIXELS * SUBPIXELS, 2) + SUBPIXELS * (x - low - SUBPIXELS)
        return (x - low) ** 2 / 2

    if top_x == bottom_x:
        return min(max(top_x - low, 0), SUBPIXELS)
    return (integral(bottom_x) - integral(top_x)) / (bottom_x - top_x)


@dataclass
class PixelTruth:
    area: Fraction
    records: int                            # records that reach the pixel, in the model or in truth


def exact_line(records, line, lanes):
    """Exact area of every pixel of a line that a record reaches, with the count of records reaching it."""
    pixels = {}
    for record in records:
        top = max(record.y0, SUBPIXELS * line)
        bottom = min(record.y1, SUBPIXELS * line + SUBPIXELS)
        if bottom <= top:
            continue
        height = bottom - top
        span = record.y1 - record.y0

        def true_x(x0, x1, y):
            return x0 + Fraction((x1 - x0) * (y - record.y0), span)

        left = (true_x(record.xl0, record.xl1, top), true_x(record.xl0, record.xl1, bottom))
        right = (true_x(record.xr0, record.xr1, top), true_x(record.xr0, record.xr1, bottom))
        first = int(min(left)) // SUBPIXELS
        last = min(model.LINE_PIXELS - 1, int(max(right)) // SUBPIXELS)
        reached = set(range(first, last + 1))
        piece = model.make_slice(record, line, lanes)
        if piece is not None:
            reached |= set(range(piece.first_group * lanes, piece.last_group * lanes + lanes))

        for pixel in reached:
            low = SUBPIXELS * pixel
            area = height * (left_mean(*right, low) - left_mean(*left, low))
            truth = pixels.setdefault(pixel, PixelTruth(Fraction(0), 0))
            truth.area += area
            truth.records += 1
    return pixels


# MEASUREMENT

@dataclass
class Tally:
    records: int = 0
    covered: int = 0
    partial: int = 0                        # covered pixels with exact area below a full pixel
    differing: int = 0
    largest_gray: int = 0
    largest_area: Fraction = Fraction(0)
    over_bound: int = 0
    retries: int = 0

    def __post_init__(self):
        self.levels = Counter()
        self.reach = Counter()
        self.worst = None


def measure_panel(records, panel_lines, tally, lanes=8, panel=0):
    coverage = model.cover_panel(records, panel_lines, lanes)
    tally.records += len(records)
    for line in range(panel_lines):
        truths = exact_line(records, line, lanes)
        rendered = coverage.areas[line]
        for pixel in set(truths) | {index for index, area in enumerate(rendered) if area}:
            truth = truths.get(pixel, PixelTruth(Fraction(0), 0))
            if rendered[pixel] == 0 and truth.area == 0:
                continue
            tally.covered += 1
            if truth.area < SUBPIXELS * SUBPIXELS:
                tally.partial += 1
            tally.reach[truth.records] += 1

            area_error = abs(rendered[pixel] - truth.area)
            gray_error = abs(coverage.gray[line][pixel] - exact_gray(truth.area))
            tally.levels[gray_error] += 1
            if gray_error:
                tally.differing += 1
            if gray_error > gray_error_bound(truth.records):
                tally.over_bound += 1
            if area_error > tally.largest_area:
                tally.largest_area = area_error
            if gray_error > tally.largest_gray or tally.worst is None:
                tally.largest_gray = gray_error
                tally.worst = (panel, line, pixel, rendered[pixel], truth.area, coverage.gray[line][pixel],
                               exact_gray(truth.area))
    return tally


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--panels", type=int, default=PANELS)
    parser.add_argument("--panel-lines", type=int, default=PANEL_LINES)
    arguments = parser.parse_args()

    start = time.time()
    rng = random.Random(arguments.seed)
    tally = Tally()
    for panel in range(arguments.panels):
        records, tries = random_panel(rng, arguments.panel_lines)
        tally.retries += tries - 1

        # Both lane counts must give the same pixels, so only the eight-lane areas are measured.
        four = model.cover_panel(records, arguments.panel_lines, 4)
        eight = model.cover_panel(records, arguments.panel_lines, 8)
        assert four.areas == eight.areas
        measure_panel(records, arguments.panel_lines, tally, 8, panel)

    print(f"seed {arguments.seed}, {arguments.panels} panels of {arguments.panel_lines} lines, "
          f"{tally.records} records ({tally.retries} panels drawn again for the coverage limits)")
    print(f"covered pixels (exact or rendered area above zero) {tally.covered}, "
          f"of which {tally.partial} partly covered")
    reach = [tally.reach[count] for count in range(1, max(tally.reach) + 1)]
    print(f"covered pixels reached by 1, 2, 3... records: {reach}")
    print(f"gray differs from the exactly rounded area in {tally.differing} of {tally.covered} covered pixels "
          f"({100 * tally.differing / tally.covered:.2f}%)")
    print(f"pixels by difference in levels: {dict(sorted(tally.levels.items()))}")
    print(f"largest difference {tally.largest_gray} levels, largest area error "
          f"{float(tally.largest_area):.3f} square sub-pixels ({float(tally.largest_area) * 255 / 4096:.3f} levels)")
    panel, line, pixel, area, truth, gray, exact = tally.worst
    print(f"first pixel at the largest difference: panel {panel} line {line} pixel {pixel}, "
          f"area {area} against {float(truth):.3f}, gray {gray} against {exact}")
    print(f"pixels beyond the stated bound: {tally.over_bound}")
    print(f"{time.time() - start:.0f} s")
    return 1 if tally.over_bound else 0


if __name__ == "__main__":
    raise SystemExit(main())
