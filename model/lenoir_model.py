from dataclasses import dataclass, field
from pathlib import Path


# SIZES AND TIMING
LANE_DEPTH = 10
FRAME_ROWS = 256
MAX_WIDTH = 256
QUEUE_DEPTH = 256
PASS_LIMIT = 1000
ACCESS_LANDING = 24
ACCESS_SPACING = 40
RESET_ACCEPT = 3
MARGIN = 4
ABORT_COUNT_DELAY = 6

# The specification bounds the queue's throughput but not its latency. The
# generator assumes that a committed record is presented within this many
# cycles and only raises where an outcome would depend on a slower queue.
QUEUE_LATENCY = 32
QUEUE_INTERVAL = 2


class UndecidedError(Exception):
    pass


# ARITHMETIC
def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat32(value):
    return saturate(value, 32)


def usat32(value):
    return max(0, min(0xFFFFFFFF, value))


def rnd(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def op18(value):
    return saturate(value >> 6, 18)


def clamp16(value):
    return max(0, min(0xFFFF, value))


# LOG2 OF A MAGNITUDE
LOG_TABLE = (
    0, 11, 22, 33, 44, 54, 63, 73, 82, 92, 100, 109, 118, 126, 134, 142,
    150, 157, 165, 172, 179, 186, 193, 200, 207, 213, 220, 226, 232, 238,
    244, 250, 256,
)


def log2_magnitude(magnitude):
    if magnitude == 0:
        return 0
    exponent = magnitude.bit_length() - 1
    fraction = (magnitude << (15 - exponent)) & 0x7FFF
    index = fraction >> 10
    weight = (fraction >> 4) & 0x3F
    step = LOG_TABLE[index + 1] - LOG_TABLE[index]
    return 256 * exponent + LOG_TABLE[index] + ((step * weight) >> 6)


# ROW LANE
@dataclass(frozen=True)
class Edge:
    column: int
    position: int   # Q8.8
    magnitude: int
    rising: bool


@dataclass(frozen=True)
class RowResult:
    left: int = 0
    right: int = 0
    left_magnitude: int = 0
    right_magnitude: int = 0
    left_found: bool = False
    right_found: bool = False
    edges: tuple = ()

    @property
    def pair(self):
        return self.left_found and self.right_found

    @property
    def midpoint(self):
        return (self.left + self.right) >> 1


def row_gradients(pixels):
    width = len(pixels)
    gradients = [None] * width
    for column in range(3, width - 3):
        p = pixels
        gradients[column] = (5 * (p[column + 1] - p[column - 1])
                             + 4 * (p[column + 2] - p[column - 2])
                             + (p[column + 3] - p[column - 3]))
    return gradients


def fit_offset(log_left, log_center, log_right):
    numerator = log_right - log_left
    size = abs(numerator)
    denominator = 2 * (2 * log_center - log_left - log_right)
    if denominator == 0:
        quotient = 0
    elif 2 * size >= denominator:
        quotient = 128
    else:
        quotient = (256 * size) // denominator
    if numerator > 0:
        return quotient
    if numerator < 0:
        return -quotient
    return 0


def find_edges(pixels, threshold):
    gradients = row_gradients(pixels)
    magnitudes = [None if g is None else abs(g) for g in gradients]
    logs = [None if m is None else log2_magnitude(m) for m in magnitudes]
    edges = []
    for column in range(1, len(pixels) - 1):
        before, here, after = magnitudes[column - 1:column + 2]
        if before is None or here is None or after is None:
            continue
        if not (here > before and here >= after and here > threshold):
            continue
        offset = fit_offset(logs[column - 1], logs[column], logs[column + 1])
        edges.append(Edge(column, 256 * column + offset, here, gradients[column] > 0))
    return edges


def pair_edges(edges, center):
    left = right = left_magnitude = right_magnitude = 0
    left_found = right_found = False
    for edge in edges:
        if not edge.rising and edge.position <= center:
            left, left_magnitude, left_found = edge.position, edge.magnitude, True
        if edge.rising and edge.position > center and not right_found:
            right, right_magnitude, right_found = edge.position, edge.magnitude, True
    return RowResult(left, right, left_magnitude, right_magnitude, left_found, right_found, tuple(edges))


def row_lane(pixels, threshold, center):
    return pair_edges(find_edges(pixels, threshold), center)


def profile_word(row, result, start_center_used):
    flags = (int(result.left_found) | int(result.right_found) << 1
             | int(result.pair) << 2 | int(start_center_used) << 3)
    strength = min(result.left_magnitude, result.right_magnitude) >> 4 if result.pair else 0
    return (row << 48 | flags << 44 | strength << 32
            | (result.right if result.right_found else 0) << 16
            | (result.left if result.left_found else 0))


# NECK TRACKER AND DROP LABELER
def entry_pair(entry):
    return bool(entry >> 46 & 1)


def entry_width(entry):
    if not entry_pair(entry):
        return 0
    return ((entry >> 16) & 0xFFFF) - (entry & 0xFFFF)


def smooth_widths(widths):
    last = len(widths) - 1
    smoothed = []
    for row, width in enumerate(widths):
        above = widths[max(row - 1, 0)]
        below = widths[min(row + 1, last)]
        smoothed.append(((above + 2 * width + below) & 0x3FFFF) >> 2)
    return smoothed


@dataclass(frozen=True)
class TrackResult:
    breakoff: int
    necks: int
    narrowest: int
    smoothed: tuple


def track(entries, break_width, hysteresis):
    smoothed = smooth_widths([entry_width(entry) for entry in entries])

    breakoff = FRAME_ROWS
    first_wide = None
    for row, value in enumerate(smoothed):
        if value >= break_width:
            if first_wide is None:
                first_wide = row
        elif first_wide is not None:
            breakoff = row
            break

    necks = []
    if first_wide is not None:
        end = breakoff if breakoff < FRAME_ROWS else len(smoothed)
        rising = True
        peak = low = smoothed[first_wide]
        for value in smoothed[first_wide + 1:end]:
            if rising:
                if value > peak:
                    peak = value
                elif value + hysteresis <= peak:
                    rising, low = False, value
            else:
                if value < low:
                    low = value
                elif value >= low + hysteresis:
                    necks.append(low)
                    rising, peak = True, value

    return TrackResult(breakoff, min(len(necks), 255), min(necks, default=0xFFFF), tuple(smoothed))


def label_drops(entries, breakoff):
    if breakoff >= FRAME_ROWS:
        return []
    records = []
    run = []
    for row in range(breakoff + 1, len(entries) + 1):
        if row < len(entries) and entry_pair(entries[row]):
            run.append(row)
            continue
        if run:
            widths = [entry_width(entries[r]) for r in run]
            label = len(records) + 1
            records.append(label << 56 | run[0] << 48 | run[-1] << 40
                           | sum(widths) << 16 | min(widths))
            run = []
    return records


# KALMAN UPDATE
def kalman_update(delay_state, amplitude_state, breakoff, settings):
    if settings.restart:
        return settings.delay_init << 6, settings.amp_init << 16
    if breakoff >= FRAME_ROWS:
        return delay_state, amplitude_state

    delay_measure = (settings.delay_base << 6) + breakoff * settings.delay_per_row
    delay_innovation = sat32(delay_measure - delay_state)
    delay_state = sat32(delay_state + rnd(op18(delay_innovation) * settings.delay_gain, 10))

    amplitude_innovation = ((breakoff - settings.target_row) * to_signed(settings.amp_per_row, 16)) << 8
    amplitude_state = usat32(amplitude_state + rnd(op18(amplitude_innovation) * settings.amp_gain, 10))
    return delay_state, amplitude_state


def drive_values(delay_state, amplitude_state):
    return clamp16(rnd(delay_state, 6)), clamp16(rnd(amplitude_state, 16))


# REGISTER FILE
ID, CONTROL, THRESHOLD, START_CENTER = 0x00, 0x01, 0x02, 0x03
BREAK_WIDTH, HYSTERESIS, TARGET_ROW = 0x04, 0x05, 0x06
DELAY_BASE, DELAY_PER_ROW, DELAY_GAIN = 0x07, 0x08, 0x09
AMP_PER_ROW, AMP_GAIN, DELAY_INIT, AMP_INIT = 0x0A, 0x0B, 0x0C, 0x0D
FRAMES, ERRORS, RESULT, NECK, DRIVE, QUEUE = 0x10, 0x11, 0x12, 0x13, 0x14, 0x15

CONFIGURATION = {                  # address: (bit mask, reset value)
    CONTROL: (0x1, 0),
    THRESHOLD: (0xFFFF, 0x0200),
    START_CENTER: (0xFFFF, 0x8000),
    BREAK_WIDTH: (0xFFFF, 0x0400),
    HYSTERESIS: (0xFFFF, 0x0100),
    TARGET_ROW: (0xFF, 0x80),
    DELAY_BASE: (0xFFFF, 0),
    DELAY_PER_ROW: (0xFFFF, 0),
    DELAY_GAIN: (0xFFFF, 0x2000),
    AMP_PER_ROW: (0xFFFF, 0),
    AMP_GAIN: (0xFFFF, 0x2000),
    DELAY_INIT: (0xFFFF, 0),
    AMP_INIT: (0xFFFF, 0),
}

STATUS_FIELDS = {                  # field: (address, low bit, width, reset value)
    "tracked": (FRAMES, 0, 16, 0),
    "dropped": (FRAMES, 16, 16, 0),
    "aborted": (ERRORS, 0, 16, 0),
    "rolled_back": (ERRORS, 16, 16, 0),
    "breakoff": (RESULT, 0, 9, FRAME_ROWS),
    "drops": (RESULT, 16, 8, 0),
    "necks": (RESULT, 24, 8, 0),
    "narrowest": (NECK, 0, 16, 0xFFFF),
    "drive_delay": (DRIVE, 0, 16, 0),
    "drive_amplitude": (DRIVE, 16, 16, 0),
}


def identity(lanes):
    return 0x4C420001 | lanes << 8


@dataclass(frozen=True)
class Settings:
    break_width: int
    hysteresis: int
    target_row: int
    delay_base: int
    delay_per_row: int
    delay_gain: int
    amp_per_row: int
    amp_gain: int
    delay_init: int
    amp_init: int
    restart: bool

    @classmethod
    def from_registers(cls, registers):
        return cls(registers[BREAK_WIDTH], registers[HYSTERESIS], registers[TARGET_ROW],
                   registers[DELAY_BASE], registers[DELAY_PER_ROW], registers[DELAY_GAIN],
                   registers[AMP_PER_ROW], registers[AMP_GAIN], registers[DELAY_INIT],
                   registers[AMP_INIT], bool(registers[CONTROL] & 1))


def reset_registers():
    return {address: reset for address, (mask, reset) in CONFIGURATION.items()}


# MEMORY TEST (RELEASE 1.1)
MEMTEST, MEM_ACCESS, MEM_DATA0, MEM_DATA1, MEM_DATA2, MEM_READ_LOW, MEM_READ_HIGH = range(0x18, 0x1F)
MEMORY_TEST_REGISTERS = range(MEMTEST, MEM_READ_HIGH + 1)
TEST_WRITE_MASKS = {MEMTEST: 0x7, MEM_ACCESS: 0x1FF, MEM_DATA0: 0xFFFF, MEM_DATA1: 0xFFFF, MEM_DATA2: 0xFFFF}
BANK_A, BANK_B, QUEUE_LOW, QUEUE_HIGH = range(4)
MACRO_BITS = (48, 48, 32, 32)
MACRO_WORDS = 256
ACTIVE_DELAY = 33               # cycles from the ENABLE write's perform cycle to ACTIVE at the earliest
BUFFER_SLOTS = 3                # records the output buffer holds outside the queue macros
QUEUE_FETCH = 8


def macro_mask(macro):
    return (1 << MACRO_BITS[macro]) - 1


class MemoryTest:
    """Registers 0x18 to 0x1E and the words of the four macros, one register access at a time.

    A word or read register that no known write has set is None. ACTIVE is set by the caller,
    because it rises when the block has finished its work."""

    def __init__(self):
        self.words = [[None] * MACRO_WORDS for _ in MACRO_BITS]
        self.read_words = [None] * len(MACRO_BITS)
        self.clear()

    def clear(self):
        self.enable = False
        self.select = BANK_A
        self.address = 0
        self.write_flag = False
        self.data = [0, 0, 0]
        self.active = False

    def word_data(self):
        return (self.data[2] << 32 | self.data[1] << 16 | self.data[0]) & macro_mask(self.select)

    def write(self, address, value):
        value &= TEST_WRITE_MASKS.get(address, 0)
        if address == MEMTEST:
            self.enable = bool(value & 1)
            self.select = value >> 1
            self.active = self.active and self.enable
        elif not self.enable:
            # MEM_ACCESS and MEM_DATA0 to MEM_DATA2 take writes only while ENABLE is set (release 1.4)
            return
        elif address == MEM_ACCESS:
            self.address = value & 0xFF
            self.write_flag = bool(value >> 8)
            if self.active:
                self.access()
        elif address in (MEM_DATA0, MEM_DATA1, MEM_DATA2):
            self.data[address - MEM_DATA0] = value

    def access(self):
        if self.write_flag:
            self.words[self.select][self.address] = self.word_data()
        else:
            self.read_words[self.select] = self.words[self.select][self.address]

    def read(self, address):
        if address == MEMTEST:
            return int(self.enable) | self.select << 1 | int(self.active) << 8
        if address == MEM_ACCESS:
            return self.address | int(self.write_flag) << 8
        if address in (MEM_DATA0, MEM_DATA1, MEM_DATA2):
            return self.data[address - MEM_DATA0]
        if address in (MEM_READ_LOW, MEM_READ_HIGH):
            if not self.active:
                return 0
            word = self.read_words[self.select]
            if word is None:
                raise UndecidedError(f"the read register of macro {self.select} holds no known word")
            return word & 0xFFFFFFFF if address == MEM_READ_LOW else word >> 32
        return 0


# STIMULUS LINE
@dataclass(frozen=True)
class Inputs:
    valid: bool = False
    row_last: bool = False
    frame_first: bool = False
    frame_last: bool = False
    abort: bool = False
    ready: bool = False
    core_reset: bool = False
    reg_reset: bool = False
    pixels: tuple = ()
    reg_go: bool = False
    reg_we: bool = False
    reg_addr: int = 0
    reg_wdata: int = 0


def encode_inputs(inputs):
    line = 1 << 127
    for bit, flag in enumerate((inputs.valid, inputs.row_last, inputs.frame_first, inputs.frame_last,
                                inputs.abort, inputs.ready, inputs.core_reset, inputs.reg_reset)):
        line |= int(flag) << bit
    for lane, pixel in enumerate(inputs.pixels):
        line |= (pixel & 0xFFF) << (8 + 12 * lane)
    line |= int(inputs.reg_go) << 80 | int(inputs.reg_we) << 81
    line |= (inputs.reg_addr & 0xFF) << 82 | (inputs.reg_wdata & 0xFFFFFFFF) << 90
    return line


def decode_inputs(line, lanes):
    flags = [bool(line >> bit & 1) for bit in range(8)]
    pixels = tuple((line >> (8 + 12 * lane)) & 0xFFF for lane in range(lanes))
    return Inputs(*flags, pixels, bool(line >> 80 & 1), bool(line >> 81 & 1),
                  (line >> 82) & 0xFF, (line >> 90) & 0xFFFFFFFF)


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    more = 1 << (bits - 1)
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word | more:0{digits}x}\n")
        handle.write("0" * digits + "\n")


def read_hex(path):
    words = []
    for text in Path(path).read_text().split():
        word = int(text, 16)
        if not word >> (len(text) * 4 - 1):
            break
        words.append(word)
    return words


# FIELD TIMELINE
class Timeline:
    """Values of one register field, each change known to fall in a window of cycles."""

    def __init__(self, reset):
        self.reset = reset
        self.changes = []

    def set(self, earliest, latest, value):
        self.changes.append((earliest, latest, value))

    def current(self):
        return self.changes[-1][2] if self.changes else self.reset

    def value_in(self, start, end):
        before = self.reset
        possible = set()
        for earliest, latest, value in self.changes:
            if latest < start:
                before = value
            elif earliest <= end:
                possible.add(value)
        possible.add(before)
        if len(possible) > 1:
            raise UndecidedError(f"field changes between cycles {start} and {end}")
        return possible.pop()


# TOP
@dataclass
class Frame:
    start: int
    threshold: int
    center: int
    center_is_start: bool = True
    group: int = 0
    rows: list = field(default_factory=list)
    closing: int = None            # first cycle in which the memory test may have closed the pixel port


@dataclass
class Bank:
    rows: int = 0
    written: set = field(default_factory=set)
    entries: dict = field(default_factory=dict)
    settings: Settings = None


@dataclass
class Pass:
    swap: int
    last_pixel: int
    rows: int
    track: TrackResult
    records: list
    delay: int
    amplitude: int
    killed: int = None             # core reset cycle that ended the pass early
    rolled_back: bool = False
    bank: int = 0
    last_entry: int = None

    @property
    def earliest_end(self):
        return self.swap + self.rows

    @property
    def latest_end(self):
        return self.last_pixel + PASS_LIMIT


@dataclass
class TestPeriod:
    start: int                     # cycle of the write that sets ENABLE
    rise_earliest: int = 0
    rise_latest: int = 0
    fall_first: int = None         # first cycle in which ACTIVE may be low again
    fall_last: int = None          # first cycle in which ACTIVE is low for certain


@dataclass
class Expected:
    profile: list = field(default_factory=list)     # (cycle, word)
    records: list = field(default_factory=list)
    drives: list = field(default_factory=list)      # (last pixel cycle, amplitude, delay)
    reads: list = field(default_factory=list)       # (mask, data)


class LenoirModel:
    def __init__(self, lanes):
        self.lanes = lanes
        self.cycle = 0
        self.expected = Expected()

        self.registers = reset_registers()
        self.pending_writes = []        # (queued cycle, address, value)
        self.accesses = []              # (queued cycle, write, address, value)
        self.last_access = None
        self.restart_clears = []        # frame start cycles that cleared CONTROL.restart

        self.in_core_reset = False
        self.in_reg_reset = False
        self.core_resets = []           # [first cycle, last cycle]
        self.reg_resets = []
        self.accept_from = 0

        self.aborts = []
        self.drops = []
        self.frame_starts = []
        self.row_zero_writes = []
        self.passes = []
        self.ready = []
        self.memory = MemoryTest()
        self.memory_events = []         # (cycle, bank, row, entry) of every bank write
        self.enable_writes = []         # (queued cycle, ENABLE) since the last core reset
        self.test_periods = []
        self.queue_bounds = None
        self._clear_core()

    def _clear_core(self):
        self.frame = None
        self.events = {}
        self.banks = [Bank(), Bank()]
        self.filling = 0
        self.active_pass = None
        self.delay_state = 0
        self.amplitude_state = 0
        self.pending_settings = Settings.from_registers(reset_registers())

    # SCHEDULING
    def _schedule(self, cycle, event):
        self.events.setdefault(cycle, []).append(event)

    def _pending_in(self, first, last, kind):
        return [(cycle, event) for cycle in range(first, last + 1)
                for event in self.events.get(cycle, []) if event[0] == kind]

    # CYCLE
    def step(self, inputs):
        k = self.cycle
        self.ready.append(inputs.ready)

        self._reg_reset(k, inputs.reg_reset)
        if inputs.core_reset:
            if not self.in_core_reset:
                self._core_reset_start(k)
            self.in_core_reset = True
            self.core_resets[-1][1] = k
            self.accept_from = k + RESET_ACCEPT
        else:
            self.in_core_reset = False

        self._land_writes(k)
        for event in self.events.pop(k, []):
            if event[0] == "word":
                self._emit_word(k, *event[1:])
            elif event[0] == "frame_done":
                self._frame_done(k, event[1])

        if inputs.reg_go:
            self._access(k, inputs)

        if not self.in_core_reset and k >= self.accept_from:
            self._pixel_port(k, inputs)

        self.cycle += 1

    def _reg_reset(self, k, active):
        if active and not self.in_reg_reset:
            self._check_access_clear(k)
            self.reg_resets.append([k, k])
        if active:
            self.reg_resets[-1][1] = k
        self.in_reg_reset = active

    # RESET
    def _core_reset_start(self, k):
        self._check_access_clear(k)
        self.core_resets.append([k, k])

        current = self.active_pass
        if current is not None and current.killed is None:
            if k < current.earliest_end:
                current.killed = k
            elif k <= current.latest_end + MARGIN:
                raise UndecidedError(f"core reset at {k} may meet the end of the pass that swapped at {current.swap}")

        self.pending_writes = []
        self.enable_writes = []
        self.registers = reset_registers()
        self._clear_core()

    def _check_access_clear(self, k):
        if self.last_access is not None and k <= self.last_access + ACCESS_SPACING:
            raise UndecidedError(f"reset at {k} meets the register access queued at {self.last_access}")

    # REGISTER PORT
    def _land_writes(self, k):
        still = []
        for queued, address, value in self.pending_writes:
            if k > queued + ACCESS_LANDING:
                self.registers[address] = value
            else:
                still.append((queued, address, value))
        self.pending_writes = still

    def _access(self, k, inputs):
        if self.last_access is not None and k - self.last_access < ACCESS_SPACING:
            raise UndecidedError(f"register access at {k} follows the one at {self.last_access} too closely")
        for first, last in self.core_resets + self.reg_resets:
            if first <= k <= last + ACCESS_SPACING:
                raise UndecidedError(f"register access at {k} meets the reset at {first}")
        if self.in_reg_reset or self.in_core_reset:
            raise UndecidedError(f"register access at {k} during a reset")
        self.last_access = k

        address = inputs.reg_addr
        value = inputs.reg_wdata
        if inputs.reg_we and address in CONFIGURATION:
            value &= CONFIGURATION[address][0]
            self.pending_writes.append((k, address, value))
        if inputs.reg_we and address == MEMTEST:
            self.enable_writes.append((k, bool(value & 1)))
        self.accesses.append((k, inputs.reg_we, address, value))

    # PIXEL PORT
    def _pixel_hold(self, k):
        """MEMTEST.ENABLE as the pixel port sees it in cycle k, or None while the write may land."""
        state = False
        for queued, enable in self.enable_writes:
            if k <= queued + 1:
                break
            if k <= queued + ACCESS_LANDING and enable != state:
                return None
            state = enable
        return state

    def _pixel_port(self, k, inputs):
        hold = self._pixel_hold(k)
        if hold is None and not inputs.abort:
            opens = inputs.valid and inputs.frame_first
            ends = inputs.valid and (inputs.row_last or inputs.frame_last)
            if opens or (self.frame is not None and ends):
                raise UndecidedError(f"pixel at {k} meets the MEMTEST write that may land in that cycle")
            if self.frame is not None and self.frame.closing is None:
                self.frame.closing = k
        if inputs.abort or hold:
            if self.frame is not None:
                self._discard(k)
            return
        if not inputs.valid:
            return
        if inputs.frame_first:
            if self.frame is not None:
                self._discard(k)
            self._open(k)
        if self.frame is None:
            return

        frame = self.frame
        if not frame.rows:
            frame.rows = [[] for _ in range(self.lanes)]
        for lane in range(self.lanes):
            frame.rows[lane].append(inputs.pixels[lane])
        if len(frame.rows[0]) > MAX_WIDTH:
            raise UndecidedError(f"row wider than {MAX_WIDTH} pixels at cycle {k}")

        if inputs.row_last or inputs.frame_last:
            self._end_group(k)
        if inputs.frame_last:
            self._schedule(k + LANE_DEPTH + self.lanes, ("frame_done", k))
            self.frame = None

    def _discard(self, k):
        self.aborts.append((k if self.frame.closing is None else self.frame.closing, k))
        self.frame = None

    def _open(self, k):
        for queued, address, value in self.pending_writes:
            if queued < k:
                raise UndecidedError(f"frame start at {k} meets the write queued at {queued}")
        settings = Settings.from_registers(self.registers)
        recent = [cycle for cycle in self.row_zero_writes[-1:] if cycle >= k - MARGIN]
        if settings != self.pending_settings and (recent or self._pending_in(k, k + MARGIN, "row_zero")):
            raise UndecidedError(f"frame start at {k} meets a row 0 write")

        self.frame_starts.append(k)
        self.frame = Frame(k, self.registers[THRESHOLD], self.registers[START_CENTER])
        self.pending_settings = settings
        if self.registers[CONTROL] & 1:
            self.registers[CONTROL] = 0
            self.restart_clears.append(k)

    def _end_group(self, k):
        frame = self.frame
        first_slot = k + LANE_DEPTH
        for cycle in range(first_slot, first_slot + self.lanes):
            self.events[cycle] = [event for event in self.events.get(cycle, [])
                                  if event[0] not in ("word", "row_zero")]
        if self._pending_in(first_slot + 1, first_slot + self.lanes, "frame_done"):
            raise UndecidedError(f"row end at {k} cuts the word sequence of a frame's last group")

        results = []
        for lane in range(self.lanes):
            row = frame.group * self.lanes + lane
            if row >= FRAME_ROWS:
                results.append(None)
                continue
            result = row_lane(frame.rows[lane], frame.threshold, frame.center)
            results.append(result)
            word = profile_word(row, result, frame.center_is_start)
            self._schedule(first_slot + lane, ("word", word))
            if row == 0:
                self._schedule(first_slot + lane, ("row_zero",))

        for result in reversed(results):
            if result is not None and result.pair:
                frame.center = result.midpoint
                frame.center_is_start = False
                break
        frame.group += 1
        frame.rows = []

    # PROFILE PORT AND BANKS
    def _emit_word(self, k, word):
        self.expected.profile.append((k, word))
        row = word >> 48
        bank = self.banks[self.filling]
        self.memory_events.append((k, self.filling, row, word & ((1 << 48) - 1)))
        if row == 0:
            self.row_zero_writes.append(k)
            bank.rows = 1
            bank.written = {0}
            bank.settings = self.pending_settings
        else:
            bank.rows = max(bank.rows, row + 1)
            bank.written.add(row)
        bank.entries[row] = word & ((1 << 48) - 1)

    def _frame_done(self, k, last_pixel):
        current = self.active_pass
        if current is not None and current.killed is None:
            if k < current.swap + current.rows - MARGIN:
                self.drops.append(k)
                return
            if k <= current.latest_end + MARGIN:
                raise UndecidedError(f"frame ending at {last_pixel} may meet the pass that swapped at {current.swap}")

        bank = self.banks[self.filling]
        if bank.settings is None or bank.written != set(range(bank.rows)):
            raise UndecidedError(f"frame ending at {last_pixel} would track rows that it never wrote")
        self.filling ^= 1

        entries = [bank.entries[row] for row in range(bank.rows)]
        settings = bank.settings
        result = track(entries, settings.break_width, settings.hysteresis)
        records = label_drops(entries, result.breakoff)
        self.delay_state, self.amplitude_state = kalman_update(
            self.delay_state, self.amplitude_state, result.breakoff, settings)
        delay, amplitude = drive_values(self.delay_state, self.amplitude_state)

        self.active_pass = Pass(k, last_pixel, bank.rows, result, records, delay, amplitude,
                                bank=self.filling ^ 1, last_entry=entries[-1])
        self.passes.append(self.active_pass)

    # END OF RUN
    def finish(self):
        end = self.cycle
        for cycle in self.events:
            if cycle >= end and any(event[0] in ("word", "frame_done") for event in self.events[cycle]):
                raise UndecidedError(f"stimulus ends before the output due at cycle {cycle}")
        for item in self.passes:
            if item.killed is None and item.latest_end + MARGIN >= end:
                raise UndecidedError(f"stimulus ends before the pass that swapped at {item.swap} must end")

        queue_bounds = self._record_queue(end)
        timelines = self._status_timelines()
        for item in self.passes:
            if item.killed is None:
                self.expected.drives.append((item.last_pixel, item.amplitude, item.delay))
        self.queue_bounds = queue_bounds
        memory_reads = self._memory_test(queue_bounds)
        self._resolve_reads(timelines, queue_bounds, memory_reads)
        return self.expected

    def _simulate_queue(self, commits, end):
        """Bounds of the committed, unread records in every cycle, and the records taken."""
        by_earliest = {}
        by_latest = {}
        for earliest, latest, count in commits:
            by_earliest[earliest] = by_earliest.get(earliest, 0) + count
            by_latest[latest] = by_latest.get(latest, 0) + count
        reset_starts = {first for first, last in self.core_resets}

        fast_committed = fast_taken = 0
        slow_committed = slow_taken = 0
        slow_visible = []
        slow_next = 0
        upper = [0] * end
        lower = [0] * end
        taken_at_reset = []
        for t in range(end):
            if t in reset_starts:
                if fast_taken != slow_taken:
                    raise UndecidedError(f"core reset at {t} meets records still draining")
                taken_at_reset.append(fast_taken)
                fast_committed = fast_taken = slow_committed = slow_taken = 0
                slow_visible = []
            if self.ready[t]:
                if fast_taken < fast_committed:
                    fast_taken += 1
                visible = sum(count for when, count in slow_visible if when <= t)
                if slow_taken < visible and t >= slow_next:
                    slow_taken += 1
                    slow_next = t + QUEUE_INTERVAL
            fast_committed += by_earliest.get(t, 0)
            if t in by_latest:
                slow_committed += by_latest[t]
                slow_visible.append((t + QUEUE_LATENCY, by_latest[t]))
            upper[t] = fast_committed - slow_taken
            lower[t] = max(0, slow_committed - fast_taken)
        if fast_taken != slow_taken:
            raise UndecidedError("stimulus ends while records may still be draining")
        taken_at_reset.append(fast_taken)
        return upper, lower, taken_at_reset

    def _record_queue(self, end):
        commits = []
        for item in self.passes:
            if item.killed is not None:
                continue
            upper, lower, taken = self._simulate_queue(commits, end)
            window = range(item.swap, min(item.latest_end, end - 1) + 1)
            count = len(item.records)
            if max(upper[t] for t in window) + count <= QUEUE_DEPTH:
                item.rolled_back = False
            elif min(lower[t] for t in window) + count > QUEUE_DEPTH:
                item.rolled_back = True
            else:
                raise UndecidedError(f"queue space for the pass that swapped at {item.swap} depends on read timing")
            if not item.rolled_back and count:
                commits.append((item.earliest_end, item.latest_end, count))

        upper, lower, taken = self._simulate_queue(commits, end)

        reset_starts = [first for first, last in self.core_resets]
        epoch = 0
        epoch_records = [[] for _ in range(len(reset_starts) + 1)]
        for item in self.passes:
            if item.killed is not None or item.rolled_back:
                continue
            while epoch < len(reset_starts) and reset_starts[epoch] <= item.swap:
                epoch += 1
            epoch_records[epoch].extend(item.records)
        for records, count in zip(epoch_records, taken):
            self.expected.records.extend(records[:count])
        return upper, lower

    def _status_timelines(self):
        timelines = {name: Timeline(reset) for name, (address, low, width, reset) in STATUS_FIELDS.items()}
        for address, (mask, reset) in CONFIGURATION.items():
            timelines[address] = Timeline(reset)

        events = []
        for first, last in self.core_resets:
            events.append((first, 0, "reset", first))
        for earliest, latest in self.aborts:
            events.append((earliest, 1, "abort", (earliest, latest)))
        for cycle in self.drops:
            events.append((cycle - MARGIN, 1, "drop", cycle))
        for item in self.passes:
            if item.killed is None:
                events.append((item.swap, 1, "pass", item))
            else:
                events.append((item.swap, 1, "killed", item))
        for queued, write, address, value in self.accesses:
            if write and address in CONFIGURATION:
                events.append((queued + 1, 1, "write", (queued, address, value)))
        for cycle in self.restart_clears:
            events.append((cycle, 1, "restart", cycle))
        events.sort(key=lambda event: (event[0], event[1]))

        for when, order, kind, data in events:
            if kind == "reset":
                for timeline in timelines.values():
                    timeline.set(data, data, timeline.reset)
            elif kind == "abort":
                count = timelines["aborted"]
                count.set(data[0], data[1] + ABORT_COUNT_DELAY, (count.current() + 1) & 0xFFFF)
            elif kind == "drop":
                count = timelines["dropped"]
                count.set(data - MARGIN, data + MARGIN, (count.current() + 1) & 0xFFFF)
            elif kind == "pass":
                window = (data.swap, data.latest_end)
                count = timelines["tracked"]
                count.set(*window, (count.current() + 1) & 0xFFFF)
                if data.rolled_back:
                    count = timelines["rolled_back"]
                    count.set(*window, (count.current() + 1) & 0xFFFF)
                timelines["breakoff"].set(*window, data.track.breakoff)
                timelines["drops"].set(*window, len(data.records) & 0xFF)
                timelines["necks"].set(*window, data.track.necks)
                timelines["narrowest"].set(*window, data.track.narrowest)
                timelines["drive_delay"].set(*window, data.delay)
                timelines["drive_amplitude"].set(*window, data.amplitude)
            elif kind == "killed":
                count = timelines["tracked"]
                count.set(data.swap, data.killed, (count.current() + 1) & 0xFFFF)
            elif kind == "write":
                queued, address, value = data
                timelines[address].set(queued + 1, queued + ACCESS_LANDING, value)
            elif kind == "restart":
                timelines[CONTROL].set(data, data, 0)
        return timelines

    # MEMORY TEST
    def _test_periods(self, upper):
        events = [(first, 0, False) for first, last in self.core_resets]
        events += [(queued, 1, bool(value & 1)) for queued, write, address, value in self.accesses
                   if write and address == MEMTEST]
        events.sort()

        periods = []
        for cycle, order, enable in events:
            period = periods[-1] if periods and periods[-1].fall_last is None else None
            if period is None and enable:
                periods.append(self._rise_window(cycle, upper))
            elif period is not None and order == 0:
                period.fall_first = period.fall_last = cycle
            elif period is not None and not enable:
                period.fall_first = cycle + 2
                period.fall_last = cycle + ACCESS_LANDING + 1
        return periods

    def _rise_window(self, start, upper):
        """ACTIVE rises when ENABLE has been set for 32 cycles, no pass runs and the queue macros hold no committed record."""
        period = TestPeriod(start, start + 1 + ACTIVE_DELAY, start + ACCESS_LANDING + ACTIVE_DELAY)
        for item in self.passes:
            if item.killed is not None or item.latest_end < start or item.swap > period.rise_latest:
                continue
            if item.swap <= period.rise_earliest:
                period.rise_earliest = max(period.rise_earliest, item.earliest_end + 1)
            period.rise_latest = max(period.rise_latest, item.latest_end + MARGIN)
        clear = next((cycle for cycle in range(period.rise_latest, len(upper)) if upper[cycle] <= BUFFER_SLOTS), None)
        period.rise_latest = float("inf") if clear is None else max(period.rise_latest, clear + QUEUE_FETCH)
        return period

    def _active_state(self, lower, cycle):
        """ACTIVE in a cycle: True, False, or None where the timing rules leave it open."""
        for period in self.test_periods:
            if cycle <= period.start or (period.fall_last is not None and cycle >= period.fall_last):
                continue
            if cycle < period.rise_earliest:
                return False
            if 0 < cycle <= len(lower) and lower[cycle - 1] > BUFFER_SLOTS:
                return False
            if period.fall_first is not None and cycle >= period.fall_first:
                return None
            return True if cycle >= period.rise_latest else None
        return False

    def _active_over(self, lower, first, last, what):
        states = {self._active_state(lower, cycle) for cycle in range(first, last + 1)}
        if len(states) != 1 or None in states:
            raise UndecidedError(f"{what} between cycles {first} and {last} meets a change of MEMTEST.ACTIVE")
        return states.pop()

    def _forget_queue(self, first, count):
        for offset in range(min(count, MACRO_WORDS)):
            for macro in (QUEUE_LOW, QUEUE_HIGH):
                self.memory.words[macro][(first + offset) % MACRO_WORDS] = None

    def _memory_test(self, queue_bounds):
        """Read data of the memory test registers, with the macro words that functional and test writes leave."""
        upper, lower = queue_bounds
        self.test_periods = self._test_periods(upper)
        memory = self.memory
        queue_pointer = 0

        events = [(first, 0, "reset", None) for first, last in self.core_resets]
        events += [(cycle, 1, "bank", (bank, row, entry)) for cycle, bank, row, entry in self.memory_events]
        events += [(item.swap, 1, "pass", item) for item in self.passes]
        events += [(access[0], 2, "access", index) for index, access in enumerate(self.accesses)]
        events.sort(key=lambda event: (event[0], event[1]))

        reads = {}
        for cycle, order, kind, data in events:
            if kind == "reset":
                memory.clear()
                memory.read_words[QUEUE_LOW] = memory.read_words[QUEUE_HIGH] = None
                queue_pointer = 0
            elif kind == "bank":
                bank, row, entry = data
                memory.words[bank][row] = entry
            elif kind == "pass" and data.killed is not None:
                memory.read_words[data.bank] = None
                self._forget_queue(queue_pointer, len(data.records))
            elif kind == "pass":
                memory.read_words[data.bank] = data.last_entry
                if data.rolled_back:
                    self._forget_queue(queue_pointer, len(data.records))
                    continue
                for record in data.records:
                    memory.words[QUEUE_LOW][queue_pointer % MACRO_WORDS] = record & 0xFFFFFFFF
                    memory.words[QUEUE_HIGH][queue_pointer % MACRO_WORDS] = record >> 32
                    queue_pointer += 1
                if data.records:
                    memory.read_words[QUEUE_LOW] = data.records[-1] & 0xFFFFFFFF
                    memory.read_words[QUEUE_HIGH] = data.records[-1] >> 32
            else:
                queued, write, address, value = self.accesses[data]
                if address not in MEMORY_TEST_REGISTERS:
                    continue
                window = (queued + 1, queued + ACCESS_LANDING)
                if address in (MEMTEST, MEM_READ_LOW, MEM_READ_HIGH) and not write or address == MEM_ACCESS and write:
                    memory.active = self._active_over(lower, *window, f"access to register {address:02x}")
                if write:
                    memory.write(address, value)
                else:
                    reads[data] = memory.read(address)
        return reads

    def run_script(self, script):
        """Register accesses played back to back after the stimulus, in the mode as the stimulus leaves it."""
        memory = self.memory
        if script:
            memory.active = self._active_over(self.queue_bounds[1], self.cycle, self.cycle, "the access script")
        for write, address, value in script:
            if address not in MEMORY_TEST_REGISTERS:
                raise UndecidedError(f"the access script reaches register {address:02x} outside the memory test")
            if write and address == MEMTEST and value & 1 and not memory.enable:
                raise UndecidedError("the access script sets ENABLE, and ACTIVE would rise at a time the script does not know")
            if write:
                memory.write(address, value)
            else:
                self.expected.reads.append((0xFFFFFFFF, memory.read(address)))

    def _resolve_reads(self, timelines, queue_bounds, memory_reads):
        upper, lower = queue_bounds
        for index, (queued, write, address, value) in enumerate(self.accesses):
            if write:
                continue
            start, end = queued + 1, queued + ACCESS_LANDING
            if address in MEMORY_TEST_REGISTERS:
                data = memory_reads[index]
            elif address == ID:
                data = identity(self.lanes)
            elif address in CONFIGURATION:
                data = timelines[address].value_in(start, end)
            elif address == QUEUE:
                values = set(upper[start:end + 1]) | set(lower[start:end + 1])
                if len(values) != 1:
                    raise UndecidedError(f"QUEUE read at {queued} meets a commit or a record taken")
                data = values.pop()
            elif address in (FRAMES, ERRORS, RESULT, NECK, DRIVE):
                data = 0
                for name, (field_address, low, width, reset) in STATUS_FIELDS.items():
                    if field_address == address:
                        data |= timelines[name].value_in(start, end) << low
            else:
                data = 0
            self.expected.reads.append((0xFFFFFFFF, data))


def run_model(lines, lanes, script=()):
    model = LenoirModel(lanes)
    for line in lines:
        model.step(decode_inputs(line, lanes))
    expected = model.finish()
    model.run_script(script)
    return expected


def encode_script(script):
    return [int(write) << 40 | address << 32 | value for write, address, value in script]


def decode_script(words):
    return [(bool(word >> 40 & 1), word >> 32 & 0xFF, word & 0xFFFFFFFF) for word in words]


def write_expected(directory, expected):
    directory = Path(directory)
    write_hex(directory / "expect_profile.hex",
              [cycle << 56 | word for cycle, word in expected.profile], 92)
    write_hex(directory / "expect_record.hex", expected.records, 68)
    write_hex(directory / "expect_drive.hex",
              [last << 32 | amplitude << 16 | delay for last, amplitude, delay in expected.drives], 68)
    write_hex(directory / "expect_read.hex",
              [mask << 32 | data for mask, data in expected.reads], 68)


def main():
    import argparse

    parser = argparse.ArgumentParser(description="Write the expected files for a folder's stim.hex.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--lanes", type=int, required=True)
    arguments = parser.parse_args()
    script_file = arguments.folder / "access.hex"
    script = decode_script(read_hex(script_file)) if script_file.exists() else ()
    expected = run_model(read_hex(arguments.folder / "stim.hex"), arguments.lanes, script)
    write_expected(arguments.folder, expected)


if __name__ == "__main__":
    main()
