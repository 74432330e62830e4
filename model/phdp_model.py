from dataclasses import dataclass, field

# DIMENSIONS
BAND_ROWS = 256
TILE_COLUMNS = 16
INK_COUNT = 6
MAX_TILES = 1024
JOB_WORDS = 1024
NOZZLE_ENTRIES = 256
FAILURE_ENTRIES = 32
SETUP_FIRST_ENTRY = 32
MASK_WORDS = 512
MASK_SIZE = 64
PLANE_COUNT = 8
COUNT_LIMIT = (1 << 32) - 1

# PACKET TYPES
REGISTER_WRITE = 1
NOZZLE_TABLE_WRITE = 2
MASK_WRITE = 3
PASS_START = 4
PIXELS = 5

# REGISTER ADDRESSES
FIRE_WIDTH = 0x00
FIRE_SPACING = 0x01
STATUS_CLEAR = 0x02

HEX_DIGITS = "0123456789abcdef"


# KERNEL
SUM_LOW = -2432
SUM_HIGH = 6493


def kernel_weights(column):
    k = column % TILE_COLUMNS
    up = 8 if k == 0 else 5
    up_right = 0 if k == TILE_COLUMNS - 1 else 3
    return 7, 1, up, up_right


def quantize(total):
    value = (total + 8) >> 4
    if value < 43:
        level = 0
    elif value < 128:
        level = 1
    elif value < 213:
        level = 2
    else:
        level = 3
    error = min(max(value - 85 * level, -128), 127)
    return level, error


LEVEL_OF_SUM = [quantize(total)[0] for total in range(SUM_LOW, SUM_HIGH + 1)]
ERROR_OF_SUM = [quantize(total)[1] for total in range(SUM_LOW, SUM_HIGH + 1)]


def halftone_band(pixel_rows, row_above):
    width = len(row_above)
    up_weights = [kernel_weights(c)[2] for c in range(width)]
    up_right_weights = [kernel_weights(c)[3] for c in range(width)]
    levels_of = LEVEL_OF_SUM
    errors_of = ERROR_OF_SUM
    level_rows = []
    error_rows = []

    # The row above is padded with a zero on each side: index c is up-left, c + 1 up, c + 2 up-right.
    above = [0, *row_above, 0]
    for pixels in pixel_rows:
        row_levels = []
        row_errors = []
        left = 0
        for c in range(width):
            index = (
                16 * pixels[c]
                + 7 * left
                + above[c]
                + up_weights[c] * above[c + 1]
                + up_right_weights[c] * above[c + 2]
                - SUM_LOW
            )
            left = errors_of[index]
            row_levels.append(levels_of[index])
            row_errors.append(left)
        level_rows.append(row_levels)
        error_rows.append(row_errors)
        above = [0, *row_errors, 0]
    return level_rows, error_rows


# PASS CONTEXT
@dataclass(frozen=True)
class PassContext:
    number: int
    base: int
    width: int
    inks: tuple
    log2_passes: int
    first: bool

    @property
    def passes(self):
        return 1 << self.log2_passes

    @property
    def advance(self):
        return BAND_ROWS // self.passes

    @property
    def columns(self):
        return TILE_COLUMNS * self.width

    @property
    def pixel_words(self):
        return JOB_WORDS * self.width * len(self.inks)


def decode_pass_start(payload):
    number = payload[0] & 0xFFFF
    base = payload[0] >> 16
    width = payload[1] & 0x7FF
    ink_bits = (payload[1] >> 16) & 0x3F
    inks = tuple(ink for ink in range(INK_COUNT) if ink_bits >> ink & 1)
    log2_passes = (payload[1] >> 24) & 0x3
    first = bool(payload[1] >> 31)
    return PassContext(number, base, width, inks, log2_passes, first)


def unpack_pixels(context, words):
    bands = {ink: [[0] * context.columns for _ in range(BAND_ROWS)] for ink in context.inks}
    position = 0
    for tile in range(context.width):
        for ink in context.inks:
            band = bands[ink]
            for w in range(JOB_WORDS):
                word = words[position + w]
                row = band[w // 4]
                column = TILE_COLUMNS * tile + 4 * (w % 4)
                row[column] = word & 0xFF
                row[column + 1] = (word >> 8) & 0xFF
                row[column + 2] = (word >> 16) & 0xFF
                row[column + 3] = word >> 24
            position += JOB_WORDS
    return bands


# MASK AND FAILED NOZZLES
def nozzle_failed(nozzle_table, ink, nozzle):
    return (nozzle_table[nozzle % FAILURE_ENTRIES] >> (8 * ink + nozzle // FAILURE_ENTRIES)) & 1 == 1


def search_order(home, low, high):
    yield home
    for step in range(1, high - low + 1):
        for d in (home + step, home - step):
            if low <= d <= high:
                yield d


def plane_targets(pass_number, passes, ink, row, nozzle_table):
    advance = BAND_ROWS // passes
    position = row // advance
    low = position - passes + 1
    high = position
    good = {}
    for d in range(low, high + 1):
        nozzle = row % advance + (position - d) * advance
        good[d] = not nozzle_failed(nozzle_table, ink, nozzle)

    targets = []
    for plane in range(passes):
        home = next(d for d in good if (pass_number + d) % passes == plane)
        target = next((d for d in search_order(home, low, high) if good[d]), None)
        targets.append((home, target))
    return targets


def row_routes(pass_number, passes, ink, row, nozzle_table):
    printed_planes = 0
    counted_planes = 0
    for plane, (home, target) in enumerate(plane_targets(pass_number, passes, ink, row, nozzle_table)):
        if target == 0:
            printed_planes |= 1 << plane
        if target is None and home == 0:
            counted_planes |= 1 << plane
    return printed_planes, counted_planes


def mask_planes(mask_words):
    grid = []
    for row in range(MASK_SIZE):
        planes_row = []
        for column in range(MASK_SIZE):
            word = mask_words[8 * row + column // 8]
            planes = 0
            for plane in range(PLANE_COUNT):
                planes |= ((word >> (8 * plane + column % 8)) & 1) << plane
            planes_row.append(planes)
        grid.append(planes_row)
    return grid


# FRAMES
def setup_frame(nozzle_table):
    return "".join("%012x" % nozzle_table[entry] for entry in range(SETUP_FIRST_ENTRY, NOZZLE_ENTRIES))


def column_frames(codes, columns):
    silent = "0" * (BAND_ROWS // 2)
    by_ink = []
    for ink in range(INK_COUNT):
        if codes.get(ink) is None:
            by_ink.append([silent] * columns)
            continue
        ink_columns = []
        for column_codes in zip(*codes[ink]):
            pairs = zip(column_codes[0::2], column_codes[1::2])
            ink_columns.append("".join(HEX_DIGITS[(upper << 2) | lower] for upper, lower in pairs))
        by_ink.append(ink_columns)
    return ["".join(parts) for parts in zip(*by_ink)]


# PASS
@dataclass
class PassResult:
    context: PassContext
    codes: dict
    dropped: list
    setup: str
    columns: list


def print_pass(context, bands, banks, nozzle_table, mask_words):
    if None in nozzle_table:
        raise ValueError("pass %d reads a nozzle table entry that was never written" % context.number)
    if None in mask_words:
        raise ValueError("pass %d reads a mask word that was never written" % context.number)

    planes = mask_planes(mask_words)
    plane_limit = (1 << context.passes) - 1
    codes = {}
    dropped = []
    for ink in context.inks:

        # Halftone from the stored row above
        if context.first:
            row_above = [0] * context.columns
        else:
            row_above = banks[ink][: context.columns]
            if None in row_above:
                raise ValueError("pass %d reads the unwritten error row of ink %d" % (context.number, ink))
        levels, errors = halftone_band(bands[ink], row_above)
        banks[ink][: context.columns] = errors[context.advance - 1]

        # Mask and reassignment
        ink_codes = []
        for row in range(BAND_ROWS):
            printed_planes, counted_planes = row_routes(context.number, context.passes, ink, row, nozzle_table)
            mask_row = planes[(context.base + row) % MASK_SIZE]
            row_codes = [0] * context.columns
            for column, level in enumerate(levels[row]):
                if level == 0:
                    continue
                selected = mask_row[column % MASK_SIZE] & plane_limit
                if selected & printed_planes:
                    row_codes[column] = level
                if selected & counted_planes:
                    dropped.append((ink, row, column))
            ink_codes.append(row_codes)
        codes[ink] = ink_codes

    return PassResult(context, codes, dropped, setup_frame(nozzle_table), column_frames(codes, context.columns))


# LINK AND STATUS
def length_allowed(kind, length):
    if kind == REGISTER_WRITE:
        return length >= 1
    if kind in (NOZZLE_TABLE_WRITE, MASK_WRITE):
        return length >= 3 and length % 2 == 1
    if kind == PASS_START:
        return length == 2
    if kind == PIXELS:
        return length % JOB_WORDS == 0
    return False


@dataclass
class Chip:
    nozzle_table: list = field(default_factory=lambda: [None] * NOZZLE_ENTRIES)
    mask_words: list = field(default_factory=lambda: [None] * MASK_WORDS)
    banks: list = field(default_factory=lambda: [[None] * (MAX_TILES * TILE_COLUMNS) for _ in range(INK_COUNT)])
    fire_width: int = 4
    fire_spacing: int = 8
    packet_error: bool = False
    rejected: bool = False
    dropped: int = 0
    link_words: int = 0
    passes: list = field(default_factory=list)
    running: PassContext = None
    running_words: list = field(default_factory=list)

    def receive(self, words):
        position = 0
        while position < len(words):
            header = words[position]
            length = header & 0xFFFFF
            payload = words[position + 1 : position + 1 + length]
            if len(payload) < length:
                raise ValueError("link stream ends inside a packet at word %d" % position)
            position += 1 + length
            self.link_words += 1 + length
            self.decode(header >> 28, payload)

    def finish(self):
        if self.running is not None:
            raise ValueError("link stream ends inside pass %d" % self.running.number)

    def decode(self, kind, payload):
        if not payload:
            return
        if not length_allowed(kind, len(payload)):
            self.packet_error = True
        elif kind == REGISTER_WRITE:
            for word in payload:
                self.write_register(word >> 24, word & 0xFFFFFF)
        elif kind in (NOZZLE_TABLE_WRITE, MASK_WRITE) and self.running is not None:
            self.rejected = True
        elif kind == NOZZLE_TABLE_WRITE:
            self.write_table(self.nozzle_table, payload[0] & 0xFF, payload[1:], 0xFFFF)
        elif kind == MASK_WRITE:
            self.write_table(self.mask_words, payload[0] & 0x1FF, payload[1:], 0xFFFFFFFF)
        elif kind == PASS_START:
            self.start_pass(payload)
        elif kind == PIXELS:
            self.take_pixels(payload)

    def write_register(self, address, data):
        if address == FIRE_WIDTH:
            self.fire_width = data & 0xFF
        elif address == FIRE_SPACING:
            self.fire_spacing = data & 0xFF
        elif address == STATUS_CLEAR:
            self.packet_error = False
            self.rejected = False
            self.dropped = 0
        else:
            self.packet_error = True

    def write_table(self, table, start, words, upper_mask):
        for offset in range(len(words) // 2):
            entry = start + offset
            if entry >= len(table):
                self.packet_error = True
                break
            table[entry] = words[2 * offset] | (words[2 * offset + 1] & upper_mask) << 32

    def start_pass(self, payload):
        if self.running is not None:
            self.rejected = True
            return
        context = decode_pass_start(payload)
        if not 1 <= context.width <= MAX_TILES or not context.inks:
            self.packet_error = True
            return
        self.running = context
        self.running_words = []

    def take_pixels(self, payload):
        if self.running is None:
            self.packet_error = True
            return
        room = self.running.pixel_words - len(self.running_words)
        self.running_words.extend(payload[:room])
        if len(payload) > room:
            self.packet_error = True
        if len(self.running_words) == self.running.pixel_words:
            self.print_running_pass()

    def print_running_pass(self):
        context = self.running
        bands = unpack_pixels(context, self.running_words)
        result = print_pass(context, bands, self.banks, self.nozzle_table, self.mask_words)
        self.passes.append(result)
        self.dropped = min(self.dropped + len(result.dropped), COUNT_LIMIT)
        self.running = None
        self.running_words = []

    def frames(self):
        for result in self.passes:
            yield "S", result.context.number, None, result.setup
            for column, frame in enumerate(result.columns):
                yield "C", result.context.number, column, frame
