from dataclasses import dataclass, field

# GEOMETRY
SUBPIXELS = 64                              # sub-pixels per pixel, and per line
LINE_PIXELS = 2048
LINE_WORDS = 256
PLANES = 8
BAND_LINES = 64
BAND_HEIGHT = BAND_LINES * SUBPIXELS        # sub-pixels
BUCKETS = 32
BUCKET_WIDTH = 64 * SUBPIXELS               # sub-pixels
FULL_AREA = SUBPIXELS * SUBPIXELS
GRID_ROWS = 8
GRID_NODES = 32

# EDGE LISTS
BANK_RECORDS = 85
BANK_WORDS = 256
END_OF_BUCKET = 127

# COVERAGE LIMITS
BUCKET_SET_SLICES = 12
CARRY_SET_SLICES = 8
GROUP_SLICES = 8

# STATUS FLAGS
BAD_RECORD = 1 << 0
ORDER = 1 << 1
LIST_FULL = 1 << 2
SLICE_OVERFLOW = 1 << 3
WINDOW_CLAMP = 1 << 4
DISP_CLAMP = 1 << 5

FLAG_NAMES = {
    BAD_RECORD: "BAD_RECORD",
    ORDER: "ORDER",
    LIST_FULL: "LIST_FULL",
    SLICE_OVERFLOW: "SLICE_OVERFLOW",
    WINDOW_CLAMP: "WINDOW_CLAMP",
    DISP_CLAMP: "DISP_CLAMP",
}

# REVISION
BASE_REVISION = 2
METAL_REVISION = 0

FIELD_MASK = (1 << 20) - 1
SLOPE_MASK = (1 << 31) - 1


def flag_names(status):
    return [name for bit, name in FLAG_NAMES.items() if status & bit] or ["none"]


# PARAMETER SETS

@dataclass(frozen=True)
class ParameterSet:
    gain: int = 0x200
    grid_base: int = 0
    vweight: int = 0

    def register_values(self):
        # Register widths: gain 9:0, grid base 2:0, vertical weight 6:0 (above 64 acts as 64).
        return self.gain & 0x3FF, self.grid_base & 0x7, min(self.vweight & 0x7F, 64)


RESET_PARAMETERS = ParameterSet()


@dataclass(frozen=True)
class Switch:
    line: int                               # value of LINE at which the set applies
    parameters: ParameterSet


# RECORDS

def slope(x0, x1, height):
    dx = x1 - x0
    magnitude = (abs(dx) * 2 ** 25 + height) // (2 * height)
    return -magnitude if dx < 0 else magnitude


def edge_x(x0, edge_slope, y0, y):
    step = (abs(edge_slope) * (y - y0) + 2 ** 23) >> 24
    return x0 - step if edge_slope < 0 else x0 + step


@dataclass
class Record:
    y0: int
    y1: int
    xl0: int
    xr0: int
    xl1: int
    xr1: int
    serial: int = 0                         # arrival number within its panel
    left_slope: int = field(init=False, default=0)
    right_slope: int = field(init=False, default=0)

    def compute_slopes(self):
        height = self.y1 - self.y0
        self.left_slope = slope(self.xl0, self.xl1, height)
        self.right_slope = slope(self.xr0, self.xr1, height)

    def left_x(self, y):
        return edge_x(self.xl0, self.left_slope, self.y0, y)

    def right_x(self, y):
        return edge_x(self.xr0, self.right_slope, self.y0, y)

    def beats(self, last=False, spare_bits=(0, 0), first_beat_last=False):
        first = (self.y0 & FIELD_MASK) | (self.y1 & FIELD_MASK) << 20 | (self.xl0 & FIELD_MASK) << 40
        second = (self.xr0 & FIELD_MASK) | (self.xl1 & FIELD_MASK) << 20 | (self.xr1 & FIELD_MASK) << 40
        first |= (spare_bits[0] & 0xF) << 60
        second |= (spare_bits[1] & 0xF) << 60
        return [(first, int(first_beat_last)), (second, int(last))]


def decode_record(first, second):
    return Record(y0=first & FIELD_MASK, y1=first >> 20 & FIELD_MASK, xl0=first >> 40 & FIELD_MASK,
                  xr0=second & FIELD_MASK, xl1=second >> 20 & FIELD_MASK, xr1=second >> 40 & FIELD_MASK)


def record_flags(record, previous_y0, panel_lines):
    height = record.y1 - record.y0
    flags = 0
    if not (record.y0 < record.y1
            and record.xl0 <= record.xr0
            and record.xl1 <= record.xr1
            and abs(record.xl1 - record.xl0) < SUBPIXELS * height
            and abs(record.xr1 - record.xr0) < SUBPIXELS * height
            and record.y0 < SUBPIXELS * panel_lines):
        flags |= BAD_RECORD
    if previous_y0 is not None and record.y0 < previous_y0:
        flags |= ORDER
    return flags


@dataclass
class PanelInput:
    records: list                           # accepted records, in arrival order
    received: int                           # records received, bad ones included
    status: int


def read_panels(beats, panel_lines):
    """Split beats into panels and apply the record checks of the edge setup."""
    if len(beats) % 2:
        raise ValueError("a record is two beats")
    panels = []
    records = []
    received = 0
    status = 0
    previous_y0 = None
    for index in range(0, len(beats), 2):
        (first, _), (second, last) = beats[index], beats[index + 1]
        record = decode_record(first, second)
        record.serial = received
        received += 1

        # A record that fails a check never updates the order reference.
        flags = record_flags(record, previous_y0, panel_lines)
        status |= flags
        if not flags:
            record.compute_slopes()
            records.append(record)
            previous_y0 = record.y0

        if last:
            panels.append(PanelInput(records, received, status))
            records = []
            received = 0
            status = 0
            previous_y0 = None
    if received:
        raise ValueError("the stream does not end with s_axis_tlast")
    return panels


# EDGE LISTS

def bucket_key(record, band):
    top = max(record.y0, band * BAND_HEIGHT)
    bottom = min(record.y1, (band + 1) * BAND_HEIGHT)
    left = min(record.left_x(top), record.left_x(bottom))
    return min(BUCKETS - 1, left // BUCKET_WIDTH)


class EdgeBank:
    def __init__(self, band, bank):
        self.band = band
        self.bank = bank                    # u_edge_mem index
        self.records = []
        self.links = []
        self.keys = []
        self.head = [END_OF_BUCKET] * BUCKETS
        self.tail = [END_OF_BUCKET] * BUCKETS
        self.copies = 0
        self.discarded = []

    def full(self):
        return len(self.records) >= BANK_RECORDS

    def _allocate(self, record, key, link):
        index = len(self.records)
        self.records.append(record)
        self.links.append(link)
        self.keys.append(key)
        return index

    def prepend(self, record):
        key = bucket_key(record, self.band)
        index = self._allocate(record, key, self.head[key])
        if self.tail[key] == END_OF_BUCKET:
            self.tail[key] = index
        self.head[key] = index
        self.copies += 1

    def append(self, record):
        key = bucket_key(record, self.band)
        index = self._allocate(record, key, END_OF_BUCKET)
        if self.head[key] == END_OF_BUCKET:
            self.head[key] = index
        else:
            self.links[self.tail[key]] = index
        self.tail[key] = index

    def bucket(self, key):
        index = self.head[key]
        while index != END_OF_BUCKET:
            yield self.records[index]
            index = self.links[index]

    def walk(self):
        for key in range(BUCKETS):
            yield from self.bucket(key)

    def words(self):
        image = [0] * BANK_WORDS
        for index, record in enumerate(self.records):
            image[3 * index] = record.y0 | record.y1 << 20 | self.links[index] << 40
            image[3 * index + 1] = record.xl0 | (record.left_slope & SLOPE_MASK) << 20
            image[3 * index + 2] = record.xr0 | (record.right_slope & SLOPE_MASK) << 20
        return image


# SLICES

class EdgeSpan:
    """One edge of a slice: its two ends and the inverse slope used for the area."""

    def __init__(self, top_x, bottom_x, height):
        self.lo = min(top_x, bottom_x)
        self.hi = max(top_x, bottom_x)
        self.height = height
        width = self.hi - self.lo
        self.mantissa = 0
        self.shift = 0
        if width:
            inverse = (height * 2 ** 17 + width) // (2 * width)
            self.shift = max(0, inverse.bit_length() - 12)
            self.mantissa = inverse >> self.shift

    def area_left(self, pixel):
        origin = SUBPIXELS * pixel
        if self.hi <= origin:
            return 0
        if self.lo >= origin + SUBPIXELS:
            return SUBPIXELS * self.height
        if self.hi == self.lo:
            return self.height * (self.lo - origin)
        a = max(self.lo - origin, 0)
        b = min(self.hi - origin, SUBPIXELS)
        c = max(self.hi - origin - SUBPIXELS, 0)
        moment = b * b - a * a + 128 * c
        scaled = (self.mantissa * moment << self.shift) + 2 ** 16 >> 17
        return min(SUBPIXELS * self.height, scaled)


class Slice:
    def __init__(self, record, left, right, first_pixel, last_pixel, lanes):
        self.record = record
        self.left = left
        self.right = right
        self.first_pixel = first_pixel
        self.last_pixel = last_pixel
        self.first_group = first_pixel // lanes
        self.last_group = last_pixel // lanes

    def area(self, pixel):
        return self.right.area_left(pixel) - self.left.area_left(pixel)


def make_slice(record, line, lanes):
    top = max(record.y0, SUBPIXELS * line)
    bottom = min(record.y1, SUBPIXELS * line + SUBPIXELS)
    height = bottom - top
    left = EdgeSpan(record.left_x(top), record.left_x(bottom), height)
    right = EdgeSpan(record.right_x(top), record.right_x(bottom), height)
    if right.hi <= left.lo:
        return None
    first_pixel = left.lo // SUBPIXELS
    if first_pixel > LINE_PIXELS - 1:
        return None
    last_pixel = min(LINE_PIXELS - 1, (right.hi - 1) // SUBPIXELS)
    return Slice(record, left, right, first_pixel, last_pixel, lanes)


# COVERAGE

def walk_line(bank, line, lanes, copy_below):
    """Walk a band list for one line; returns the slices per bucket and, on the band's first line, the copies."""
    top = SUBPIXELS * line
    bottom = top + SUBPIXELS
    first_line = line == bank.band * BAND_LINES
    slices = []
    copies = []
    for key in range(BUCKETS):
        bucket_slices = []
        for record in bank.bucket(key):
            if first_line and copy_below is not None and record.y1 > copy_below:
                copies.append(record)
            if record.y0 >= bottom:
                if first_line:
                    continue
                break
            if record.y1 <= top:
                continue
            piece = make_slice(record, line, lanes)
            if piece is not None:
                bucket_slices.append(piece)
        slices.append(bucket_slices)
    return slices, copies


def sweep_line(bucket_slices, lanes):
    areas = [0] * LINE_PIXELS
    status = 0
    groups_per_bucket = 64 // lanes
    carry = []
    for key in range(BUCKETS):
        bucket_set = bucket_slices[key]
        if len(bucket_set) > BUCKET_SET_SLICES:
            status |= SLICE_OVERFLOW
            bucket_set = bucket_set[:BUCKET_SET_SLICES]
        candidates = carry + bucket_set
        first_group = key * groups_per_bucket
        last_group = first_group + groups_per_bucket - 1

        for group in range(first_group, last_group + 1):
            active = [piece for piece in candidates if piece.first_group <= group <= piece.last_group]
            if not active:
                continue
            if len(active) > GROUP_SLICES:
                status |= SLICE_OVERFLOW
                active = active[:GROUP_SLICES]
            for pixel in range(group * lanes, group * lanes + lanes):
                total = sum(piece.area(pixel) for piece in active)
                areas[pixel] = min(FULL_AREA, max(0, total))

        carried = [piece for piece in candidates if piece.last_group > last_group]
        if len(carried) > CARRY_SET_SLICES:
            status |= SLICE_OVERFLOW
            carried = carried[:CARRY_SET_SLICES]
        carry = carried
    return areas, status


def gray(area):
    return (255 * area + 2048) >> 12


@dataclass
class PanelCoverage:
    areas: list                             # per line, 2048 areas in square sub-pixels
    gray: list                              # per line, 2048 gray values
    banks: list                             # one EdgeBank per band
    status: int


def cover_panel(records, panel_lines, lanes, first_bank=0):
    """Build the band lists of one panel and render every line of it."""
    band_count = (panel_lines + BAND_LINES - 1) // BAND_LINES
    stream = [[] for _ in range(band_count)]
    for record in records:
        stream[record.y0 // BAND_HEIGHT].append(record)

    def fill(bank, records, insert):
        overflow = 0
        for record in records:
            if bank.full():
                bank.discarded.append(record)
                overflow = LIST_FULL
            else:
                insert(bank, record)
        return overflow

    banks = [EdgeBank(0, first_bank % 2)]
    status = fill(banks[0], stream[0], EdgeBank.append)

    areas = []
    for line in range(panel_lines):
        band = line // BAND_LINES
        bank = banks[band]
        has_next = band + 1 < band_count
        copy_below = (band + 1) * BAND_HEIGHT if has_next else None
        bucket_slices, copies = walk_line(bank, line, lanes, copy_below)

        # Copies of the next band are allocated before its stream records.
        if line == band * BAND_LINES and has_next:
            following = EdgeBank(band + 1, (first_bank + band + 1) % 2)
            status |= fill(following, copies, EdgeBank.prepend)
            status |= fill(following, stream[band + 1], EdgeBank.append)
            banks.append(following)

        line_areas, line_status = sweep_line(bucket_slices, lanes)
        areas.append(line_areas)
        status |= line_status
    return PanelCoverage(areas, [[gray(area) for area in line_areas] for line_areas in areas], banks, status)


# WARP

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def grid_nodes(grid, parameters):
    """Vertical interpolation of the two grid rows, once per node: (dx, dy) lists of 32."""
    _, base, weight = parameters.register_values()
    below = min(base + 1, GRID_ROWS - 1)
    dx_nodes = []
    dy_nodes = []
    for node in range(GRID_NODES):
        upper = grid[GRID_NODES * base + node]
        lower = grid[GRID_NODES * below + node]
        dx_nodes.append((signed16(upper) * (64 - weight) + signed16(lower) * weight + 32) >> 6)
        dy_nodes.append((signed16(upper >> 16) * (64 - weight) + signed16(lower >> 16) * weight + 32) >> 6)
    return dx_nodes, dy_nodes


def displacement(nodes, x):
    node = x >> 6
    fraction = x & 63
    following = min(node + 1, GRID_NODES - 1)
    return (nodes[node] * (64 - fraction) + nodes[following] * fraction + 32) >> 6


def group_sources(nodes, line, group_start, lanes):
    """Source (xi, fx, yi, fy) of each pixel of a group, and DISP_CLAMP if a dy was clamped."""
    dx_nodes, dy_nodes = nodes
    sources = []
    status = 0
    for x in range(group_start, group_start + lanes):
        dx = displacement(dx_nodes, x)
        dy = displacement(dy_nodes, x)
        if dy > SUBPIXELS or dy < -SUBPIXELS:
            status |= DISP_CLAMP
            dy = max(-SUBPIXELS, min(SUBPIXELS, dy))
        source_x = SUBPIXELS * x + dx
        source_y = SUBPIXELS * line + dy
        sources.append((source_x >> 6, source_x & 63, source_y >> 6, source_y & 63))
    return sources, status


def window_word(sources):
    """First of the three strip words of a group's window: the word of its leftmost source."""
    return min(source[0] for source in sources) >> 3


def warp_line(panel_gray, line, nodes, lanes):
    panel_lines = len(panel_gray)
    zero_row = [0] * LINE_PIXELS

    def row(index):
        return panel_gray[index] if 0 <= index < panel_lines else zero_row

    def pixel(source_row, column):
        return source_row[column] if 0 <= column < LINE_PIXELS else 0

    out = [0] * LINE_PIXELS
    status = 0
    for group_start in range(0, LINE_PIXELS, lanes):
        sources, group_status = group_sources(nodes, line, group_start, lanes)
        status |= group_status

        # Three strip words per row, at both lane counts
        window_start = 8 * window_word(sources)
        for lane, (xi, fx, yi, fy) in enumerate(sources):
            limit = window_start + 23 - (1 if fx else 0)
            if xi > limit:
                status |= WINDOW_CLAMP
                xi = limit
            upper = row(yi)
            lower = row(yi + 1)
            total = (pixel(upper, xi) * (64 - fx) * (64 - fy)
                     + pixel(upper, xi + 1) * fx * (64 - fy)
                     + pixel(lower, xi) * (64 - fx) * fy
                     + pixel(lower, xi + 1) * fx * fy)
            out[group_start + lane] = (total + 2048) >> 12
    return out, status


# DOSE AND PLANES

def dose_line(pixels, gain):
    return [min(255, (value * gain + 256) >> 9) for value in pixels]


def plane_words(pixels):
    words = []
    for plane in range(PLANES):
        bits = [(value >> plane) & 1 for value in pixels]
        for word in range(LINE_PIXELS // 64):
            value = 0
            for bit in range(63, -1, -1):
                value = value << 1 | bits[64 * word + bit]
            words.append(value)
    return words


# TOP

@dataclass
class PanelResult:
    coverage: PanelCoverage
    received: int
    records: list                           # accepted records
    status: int                             # record checks of this panel
    warped: list = field(default_factory=list)
    dosed: list = field(default_factory=list)


@dataclass
class ModelResult:
    lines: list                             # per output line, 256 plane words
    status: int
    panels: list


class WindwardModel:
    def __init__(self, lanes=8, panel_lines=2048, grid=None, switches=(), base_revision=BASE_REVISION,
                 metal_revision=METAL_REVISION):
        if lanes not in (4, 8):
            raise ValueError("LANES is 4 or 8")
        if not (0 <= base_revision <= 0xFF and 0 <= metal_revision <= 0xFF):
            raise ValueError("a revision field is 8 bits")
        self.lanes = lanes
        self.base_revision = base_revision
        self.metal_revision = metal_revision
        self.panel_lines = min((panel_lines & 0x7FFF) or 16384, 16384)
        self.grid = list(grid) if grid is not None else [0] * (GRID_ROWS * GRID_NODES)
        if len(self.grid) != GRID_ROWS * GRID_NODES:
            raise ValueError("the grid is 256 words")
        self.switches = list(switches)
        lines = [switch.line for switch in self.switches]
        if lines != sorted(lines) or len(set(lines)) != len(lines):
            raise ValueError("switch lines must increase")

    def revision(self):
        """REVISION as read at its address: base-layer revision in 15:8, metal revision in 7:0."""
        return self.base_revision << 8 | self.metal_revision

    def parameters_by_line(self, line_count):
        parameters = RESET_PARAMETERS
        pending = list(self.switches)
        by_line = []
        for line in range(line_count):
            while pending and pending[0].line == line % 65536:
                parameters = pending.pop(0).parameters
            by_line.append(parameters)
        return by_line

    def run(self, beats):
        panels = read_panels(beats, self.panel_lines)
        line_count = len(panels) * self.panel_lines
        parameters = self.parameters_by_line(line_count)

        status = 0
        lines = []
        results = []
        global_line = 0
        bands_before = 0
        for panel in panels:
            coverage = cover_panel(panel.records, self.panel_lines, self.lanes, bands_before)
            bands_before += len(coverage.banks)
            result = PanelResult(coverage, panel.received, panel.records, panel.status)
            status |= panel.status | coverage.status

            for line in range(self.panel_lines):
                line_parameters = parameters[global_line]
                nodes = grid_nodes(self.grid, line_parameters)
                warped, warp_status = warp_line(coverage.gray, line, nodes, self.lanes)
                dosed = dose_line(warped, line_parameters.register_values()[0])
                status |= warp_status
                result.warped.append(warped)
                result.dosed.append(dosed)
                lines.append(plane_words(dosed))
                global_line += 1
            results.append(result)
        return ModelResult(lines, status, results)

    def grid_rows_used(self, line_count):
        mask = 0
        for parameters in set(self.parameters_by_line(line_count)):
            _, base, _ = parameters.register_values()
            mask |= 1 << base | 1 << min(base + 1, GRID_ROWS - 1)
        return mask
