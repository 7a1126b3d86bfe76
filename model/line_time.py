import argparse
from dataclasses import dataclass

import gen_vectors
import windward_model as model
from windward_model import SUBPIXELS

# WARP FETCH
FETCH_SLOTS = 4                             # slot s holds the strip word whose address is s mod 4
WINDOW_WORDS = 3
WINDOW_STAGES = 4                           # stages from the gate to the lane select

# COVERAGE
BUCKET_LISTS = 4                            # the walk runs up to three buckets ahead of the sweep
LOOK_CYCLES = 1
RECORD_CYCLES = 3                           # three edge bank words a record
SETUP_CYCLES = 11                           # last record read to its slice in the cells
BUS_EDGES = 4
LANE_EVALUATORS = 2
PASS_CYCLES = 2                             # a further pass and the gap cycle before it

# LINE TIME AT 8 LANES, in cycles on top of the groups, with no stall
COVERAGE_EXTRA = 7                          # line start to line done: group stage and strip write
COVERAGE_RESTART = 1                        # line done to the next line start
FETCH_EXTRA = 3                             # start register, and the fetch going quiet after the last group
PIPELINE_EXTRA = 14                         # fetch done to output start: window, blend, dose, corner-turn drain
EARLY_START = 240                           # enabled output cycles of line y-2 before warp line y may start
START_DELAY = 1                             # start decided to start pulse


def window_needs(sources):
    """Window word of a group, and the words it reads (bit w for word base + w), as the warp lanes find them."""
    base = model.window_word(sources)
    need = 0
    for xi, fx, _, _ in sources:
        limit = 8 * base + 23 - (1 if fx else 0)
        offset = min(xi, limit) - 8 * base
        need |= 1 << (offset >> 3)
        if fx:
            need |= 1 << ((offset + 1) >> 3)
    for word in range(WINDOW_WORDS):
        if not 0 <= base + word < model.LINE_WORDS:
            need &= ~(1 << word)
    return base, need


def fetch_misses(windows):
    """Groups that the warp fetch predicts a miss for, over one line with the loader always ready.

    The fetch is followed cycle by cycle from the line's start with empty window stages: slot tags, the
    read issue for the oldest group with a word missing (older groups lock their slots), and the miss
    prediction for the group that will be at the lane select two cycles later. A predicted miss holds the
    datapath for one cycle, while the fetch goes on reading.
    """
    groups = len(windows)

    def words(group):
        base, need = windows[group]
        for word in range(WINDOW_WORDS):
            if need >> word & 1:
                address = (base + word) & 0xFF
                yield address, address % FETCH_SLOTS

    tags = [None] * FETCH_SLOTS
    access_slot = None
    stages = [None] * WINDOW_STAGES
    queue = 0
    enable = True
    miss_q = False
    misses = []
    left = 0
    while left < groups:
        next_enable = not miss_q
        in_flight = stages + [queue if queue < groups else None]
        leaving = [enable or next_enable, enable and next_enable] + [False] * (WINDOW_STAGES - 1)

        # Read issue
        issue = None
        locked = set()
        for stage, group in enumerate(in_flight):
            if group is None or leaving[stage]:
                continue
            missing = [(address, slot) for address, slot in words(group) if tags[slot] != address]
            if missing:
                for address, slot in missing:
                    if slot not in locked:
                        issue = (address, slot)
                        break
                break
            locked |= {slot for _, slot in words(group)}

        # Miss prediction
        candidate = int(enable) + int(next_enable)
        group = in_flight[candidate]
        miss_next = False
        if group is not None:
            miss_next = any(tags[slot] != address or slot == access_slot for address, slot in words(group))
            if miss_next:
                misses.append(group)

        if issue is not None:
            tags[issue[1]] = issue[0]
        access_slot = issue[1] if issue is not None else None
        if enable:
            if stages[0] is not None:
                left += 1
            stages = stages[1:] + [queue if queue < groups else None]
            queue += 1
        enable = next_enable
        miss_q = miss_next
    return misses


def group_passes(active, lanes, group):
    """Evaluator passes of one group: four edges on the operand buses a pass, two of them evaluated per lane."""
    pending = []
    for lane in range(lanes):
        origin = SUBPIXELS * (group * lanes + lane)
        crossings = set()
        for slot, piece in enumerate(active):
            for side, edge in enumerate((piece.left, piece.right)):
                if not (edge.hi <= origin or edge.lo >= origin + SUBPIXELS):
                    crossings.add(2 * slot + side)
        pending.append(crossings)
    passes = 0
    while True:
        passes += 1
        edges = sorted(set().union(*pending))
        buses = edges[:BUS_EDGES]
        more = len(edges) > BUS_EDGES
        for lane_pending in pending:
            more |= len(lane_pending) > LANE_EVALUATORS
            on_bus = [edge for edge in buses if edge in lane_pending]
            lane_pending -= set(on_bus[:1] + on_bus[-1:])
        if not more:
            return passes


def group_sets(bucket_slices, lanes):
    """The slices that contribute to each group, in the order of the sweep's sets."""
    groups_per_bucket = 64 // lanes
    carry = []
    by_group = {}
    for key in range(model.BUCKETS):
        candidates = carry + bucket_slices[key][:model.BUCKET_SET_SLICES]
        last_group = (key + 1) * groups_per_bucket - 1
        for group in range(key * groups_per_bucket, last_group + 1):
            active = [piece for piece in candidates if piece.first_group <= group <= piece.last_group]
            if active:
                by_group[group] = active[:model.GROUP_SLICES]
        carry = [piece for piece in candidates if piece.last_group > last_group][:model.CARRY_SET_SLICES]
    return by_group


def bucket_reads(bank, line, last_band):
    """Records that the walk reads in each bucket on one line, with its skip cache."""
    top = SUBPIXELS * line
    bottom = top + SUBPIXELS
    band_line = line - bank.band * model.BAND_LINES
    reads = []
    for key in range(model.BUCKETS):
        records = list(bank.bucket(key))
        if band_line == 0 and not last_band:
            reads.append(len(records))
            continue

        # From the first record not ended to the first not started, which is read unless the line before
        # had already stopped at it.
        first = next((index for index, record in enumerate(records) if record.y1 > top), len(records))
        stop = next((index for index, record in enumerate(records) if record.y0 >= bottom), len(records))
        earlier_stop = next((index for index, record in enumerate(records) if record.y0 >= top), len(records))
        if band_line == 0:
            first = 0
        count = stop - first
        if stop < len(records) and (band_line == 0 or earlier_stop != stop):
            count += 1
        reads.append(count)
    return reads


def sweep_stalls(reads, bucket_cycles):
    """Cycles that the sweep waits for the walk over one line, with four bucket lists between them."""
    walk_end = []
    sweep_end = []
    stalls = 0
    time = 0
    for key in range(model.BUCKETS):
        if key >= BUCKET_LISTS:
            list_free = sweep_end[key - BUCKET_LISTS]
        else:
            list_free = -COVERAGE_EXTRA - bucket_cycles[0] * (BUCKET_LISTS - 1 - key)
        walk_start = max(walk_end[-1] if walk_end else list_free, list_free)
        walk_end.append(walk_start + LOOK_CYCLES + RECORD_CYCLES * reads[key])
        ready = walk_end[key] + (SETUP_CYCLES if reads[key] else 0)
        if ready > time:
            stalls += ready - time
            time = ready
        time += bucket_cycles[key]
        sweep_end.append(time)
    return stalls


@dataclass
class LineCount:
    line: int
    groups: int
    misses: int                             # cycles held by predicted window misses
    miss_groups: list
    walk_stalls: int
    extra_passes: int                       # further evaluator passes, two cycles each
    records_read: int

    @property
    def coverage_cycles(self):
        """Line start to the next line start, without the cycles held by misses."""
        return (self.groups + COVERAGE_EXTRA + COVERAGE_RESTART + self.walk_stalls
                + PASS_CYCLES * self.extra_passes)


def count_case(case):
    """Line time events of every line of a case, in output order."""
    engine = model.WindwardModel(case.lanes, case.panel_lines, case.grid, case.switches)
    result = engine.run(case.beats)
    parameters = engine.parameters_by_line(len(result.lines))
    groups_per_bucket = 64 // case.lanes
    counts = []
    global_line = 0
    for panel in result.panels:
        coverage = panel.coverage
        for line in range(case.panel_lines):
            nodes = model.grid_nodes(case.grid, parameters[global_line])
            windows = []
            for group_start in range(0, model.LINE_PIXELS, case.lanes):
                sources, _ = model.group_sources(nodes, line, group_start, case.lanes)
                windows.append(window_needs(sources))
            misses = fetch_misses(windows)

            bank = coverage.banks[line // model.BAND_LINES]
            bucket_slices, _ = model.walk_line(bank, line, case.lanes, None)
            passes = {group: group_passes(active, case.lanes, group)
                      for group, active in group_sets(bucket_slices, case.lanes).items()}
            bucket_cycles = [groups_per_bucket + sum(PASS_CYCLES * (passes.get(group, 1) - 1)
                                                     for group in range(key * groups_per_bucket,
                                                                        (key + 1) * groups_per_bucket))
                             for key in range(model.BUCKETS)]
            reads = bucket_reads(bank, line, bank is coverage.banks[-1])
            counts.append(LineCount(global_line, len(windows), len(misses), misses, sweep_stalls(reads, bucket_cycles),
                                    sum(count - 1 for count in passes.values()), sum(reads)))
            global_line += 1
    return counts


def loop_cycles(previous, line):
    """Shortest time for two lines allowed by the plane-buffer loop at 8 lanes.

    Warp line y may start once the output of line y-2 has run EARLY_START enabled cycles, and its own output
    starts after its fetch and the pipeline. The misses of line y-1 hold the count, those of line y the fetch.
    """
    early = EARLY_START + START_DELAY + previous.misses
    warp_to_output = model.LINE_WORDS + FETCH_EXTRA + PIPELINE_EXTRA + line.misses
    return early + warp_to_output


def coverage_line_cycles(counts, line):
    """Output line y follows the coverage of line y+1, which the misses of warp line y hold."""
    return counts[line + 1].coverage_cycles + counts[line].misses


def predicted_line_cycles(counts, line):
    """Line time from the coverage's period (8 lanes), checked against the plane-buffer loop."""
    if counts[line].groups != model.LINE_WORDS:
        raise ValueError("the coverage and loop costs are those of 8 lanes")
    cycles = coverage_line_cycles(counts, line)
    pair = coverage_line_cycles(counts, line - 1) + cycles
    if loop_cycles(counts[line - 1], counts[line]) > pair:
        raise ValueError(f"line {line}: the plane-buffer loop needs more than the coverage's {pair} cycles for "
                         f"lines {line - 1} and {line}")
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Count the events that cost line time, per line of a case.")
    parser.add_argument("case", nargs="?", default="workload_lanes8", help="case name, lanes8/NAME for an 8-lane copy")
    parser.add_argument("--first", type=int, default=5, help="first line of the mean (the bench takes 5)")
    parser.add_argument("--last", type=int, help="last line of the mean (default: third last, as the bench)")
    arguments = parser.parse_args()

    cases = {(f"{case.folder}/{case.name}" if case.folder else case.name): case for case in gen_vectors.all_cases()}
    case = cases[arguments.case]
    counts = count_case(case)
    last = arguments.last if arguments.last is not None else len(counts) - 3

    # The coverage and loop costs are those of 8 lanes, so other lane counts get the counts alone.
    predict = case.lanes == 8
    print(f"{arguments.case}, LANES {case.lanes}")
    print(" line  misses  walk stalls  extra passes  records read  coverage  predicted  miss groups")
    for line in range(1, len(counts) - 1):
        count = counts[line]
        predicted = f"{predicted_line_cycles(counts, line):9.1f}" if predict else f"{'-':>9s}"
        print(f"{line:5d}  {count.misses:6d}  {count.walk_stalls:11d}  {count.extra_passes:12d}  "
              f"{count.records_read:12d}  {count.coverage_cycles:8d}  {predicted}  "
              f"{' '.join(str(group) for group in count.miss_groups)}")
    span = range(arguments.first, last + 1)
    summary = (f"mean over lines {arguments.first} to {last}: "
               f"misses {sum(counts[line].misses for line in span) / len(span):.2f}, "
               f"walk stalls {sum(counts[line].walk_stalls for line in span) / len(span):.2f}, "
               f"extra passes {sum(counts[line].extra_passes for line in span) / len(span):.2f}")
    if predict:
        mean = sum(predicted_line_cycles(counts, line) for line in span) / len(span)
        summary += f", predicted {mean:.2f} cycles a line"
    print(summary)


if __name__ == "__main__":
    main()
