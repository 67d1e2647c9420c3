#!/usr/bin/env python3
import argparse
import math
import random
import re
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lenoir_model as model
from lenoir_model import (AMP_GAIN, AMP_INIT, AMP_PER_ROW, BREAK_WIDTH, CONTROL, DELAY_BASE,
                          DELAY_GAIN, DELAY_INIT, DELAY_PER_ROW, HYSTERESIS, START_CENTER,
                          TARGET_ROW, THRESHOLD, FRAME_ROWS)

ROOT = Path(__file__).resolve().parent.parent

ALL_REGISTERS = list(range(0x00, 0x0E)) + list(range(0x10, 0x16))
UNLISTED = [0x0E, 0x0F, 0x16, 0x7F, 0xFF]

NARROW = 32
NARROW_CENTER = 0x1000                  # column 16.0, the middle of a 32-pixel row
RELEASE_ACCEPTED = model.RESET_ACCEPT       # last reset cycle to the first pixel accepted
RELEASE_IGNORED = model.RESET_ACCEPT - 1
KALMAN_SETUP = [
    (DELAY_BASE, 0x1800),
    (DELAY_PER_ROW, 0x0123),
    (AMP_PER_ROW, 0xFF40),
    (AMP_GAIN, 0x4000),
    (DELAY_INIT, 0x0C00),
    (AMP_INIT, 0x0800),
    (CONTROL, 1),
]
NARROW_SETUP = [(START_CENTER, NARROW_CENTER)] + KALMAN_SETUP
RETUNE = [
    (DELAY_PER_ROW, 0x0150),
    (DELAY_GAIN, 0x3000),
    (AMP_PER_ROW, 0xFF60),
    (AMP_GAIN, 0x3000),
]
NEXT_BREAK_WIDTH = 0x0700
NEXT_DELAY_GAIN = 0x3400
SETTING_FIELDS = {
    DELAY_PER_ROW: "delay_per_row",
    DELAY_GAIN: "delay_gain",
    AMP_PER_ROW: "amp_per_row",
    AMP_GAIN: "amp_gain",
}
SATELLITE = 200.0


def read_lanes():
    text = (ROOT / "rtl" / "lenoir_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit("LANES not found in rtl/lenoir_pkg.sv")
    return int(match.group(1))


def full_groups(lanes):
    return -(-FRAME_ROWS // lanes)


# SYNTHETIC IMAGES
def normal_cdf(value):
    return 0.5 * (1.0 + math.erf(value / math.sqrt(2.0)))


def render(width, shapes, seed, blur=1.0, noise=6):
    """Back-lit image: dark intervals (left, right) per row on a bright background."""
    rng = random.Random(seed)
    image = []
    for row, intervals in enumerate(shapes):
        background = 3100 + 50 * math.sin(row / 41.0 + seed)
        dark = 700 + 150 * math.sin(row / 23.0 + 2 * seed)
        pixels = []
        for column in range(width):
            x = column + 0.5
            cover = sum(normal_cdf((x - left) / blur) - normal_cdf((x - right) / blur)
                        for left, right in intervals)
            level = background + 240 * (column / (width - 1) - 0.5)
            value = level - (level - dark) * min(cover, 1.0) + rng.randint(-noise, noise)
            pixels.append(max(0, min(4095, round(value))))
        image.append(pixels)
    return image


def jet_shapes(seed, center, radius, breakoff, wavelength):
    """A varicose jet from row 0 that necks down to a thread, then drops and gaps."""
    rng = random.Random(seed)
    shapes = []
    for row in range(breakoff):
        middle = center + 0.4 * math.sin(row / 29.0 + seed)
        if row >= breakoff - 2:
            half = 0.12 * radius
        else:
            growth = (row / breakoff) ** 3
            phase = 0.5 + 0.5 * math.cos(2 * math.pi * (row - breakoff) / wavelength)
            half = radius * (1.0 - 0.5 * growth * phase)
        shapes.append([(middle - half, middle + half)])

    drops = []
    row = breakoff + 0.6 * wavelength
    while row - wavelength < FRAME_ROWS:
        middle = center + rng.uniform(-0.6, 0.6)
        drops.append((row, middle, radius * rng.uniform(1.05, 1.25), wavelength * rng.uniform(0.26, 0.34)))
        if rng.random() < 0.5:
            drops.append((row + 0.5 * wavelength, middle, radius * 0.4, 1.3))
        row += wavelength * rng.uniform(0.92, 1.08)

    for row in range(breakoff, FRAME_ROWS):
        intervals = []
        for drop_row, middle, across, down in drops:
            if abs(row - drop_row) < down:
                half = across * math.sqrt(1.0 - ((row - drop_row) / down) ** 2)
                intervals.append((middle - half, middle + half))
        shapes.append(intervals)
    return shapes


def jet_render(width, seed, shapes):
    blur = 0.9 + 0.25 * random.Random(seed * 7 + 1).random()
    return render(width, shapes, seed, blur)


def jet_image(width, seed, center, radius, breakoff, wavelength):
    return jet_render(width, seed, jet_shapes(seed, center, radius, breakoff, wavelength))


def drifting_tail(shapes, lanes, start, satellite, steps=6, half_width=20.0):
    """Drops that walk the group center from the jet to a satellite filling the frame's last group."""
    last = full_groups(lanes) - 1
    first = last - steps
    shapes = shapes[:first * lanes] + [[] for _ in range(first * lanes, FRAME_ROWS)]

    # The top lane of every step stays clear, so that each step is a drop of its own
    rows = max(1, lanes - 1)
    down = rows / 2 + 1
    for step in range(steps):
        middle = start + (satellite - start) * (step + 1) / steps
        for lane in range(rows):
            half = half_width * math.sqrt(1.0 - ((lane - (rows - 1) / 2) / down) ** 2)
            shapes[(first + step) * lanes + lane] = [(middle - half, middle + half)]

    for row in range(last * lanes, FRAME_ROWS):
        shapes[row] = [(satellite - 3.5, satellite + 3.5)]
    return shapes


def narrow_jet(seed, breakoff, wavelength=18):
    rng = random.Random(seed)
    return jet_image(NARROW, seed, 16.0 + rng.uniform(-1.2, 1.2), rng.uniform(4.2, 5.0), breakoff, wavelength)


def many_drops_image(seed, first_drop):
    """A short jet, then single-row drops on every other row."""
    rng = random.Random(seed)
    shapes = []
    for row in range(FRAME_ROWS):
        middle = 16.0 + 0.5 * math.sin(row / 7.0 + seed)
        if row < first_drop - 4:
            half = 4.5 + 0.4 * math.sin(row / 3.0)
        elif row < first_drop - 2:
            half = 0.5
        elif row < first_drop:
            half = 0.0
        elif (row - first_drop) % 2 == 0:
            half = rng.uniform(2.6, 3.6)
        else:
            half = 0.0
        shapes.append([(middle - half, middle + half)] if half else [])
    return render(NARROW, shapes, seed)


def unbroken_jet(seed):
    """A varicose jet down the whole frame, wider than the narrow jets at every row."""
    halves = [6.5 + 0.8 * math.sin(row / 9.0 + seed) for row in range(FRAME_ROWS)]
    return render(NARROW, [[(16.0 - half, 16.0 + half)] for half in halves], seed)


def overrun_rows(lanes, seed):
    """A wide stem in the rows that the lanes carry beyond row 255 in two more groups."""
    count = (full_groups(lanes) + 2) * lanes - FRAME_ROWS
    return render(NARROW, [[(6.0, 26.0)]] * count, seed)


# DIRECTED ROWS
FAINT_STEP = (193, 80, 8, 231, 3, 3)     # gradients 3001, 3003, 3001 two columns after the step starts


def faint_dip_row(width, left_edge, right_edge, level=3000):
    """Falling and rising faint steps whose fits have a zero denominator."""
    low = level - sum(FAINT_STEP)
    pixels = [low] * width
    value = level
    for index, step in enumerate(reversed(FAINT_STEP)):
        value -= step
        pixels[left_edge - 3 + index] = value
    for column in range(left_edge - 3):
        pixels[column] = level
    value = low
    for index, step in enumerate(FAINT_STEP):
        value += step
        pixels[right_edge - 1 + index] = value
    for column in range(right_edge + 5, width):
        pixels[column] = level
    return pixels


def step_row(width, dark_from, dark_to, bright=3000, dark=700):
    """Dark between two steps, each with one mid-level pixel on the edge column."""
    middle = (bright + dark) // 2
    pixels = []
    for column in range(width):
        if column < dark_from or column > dark_to:
            pixels.append(bright)
        elif column in (dark_from, dark_to):
            pixels.append(middle)
        else:
            pixels.append(dark)
    return pixels


def bright_pixel_row(width, column, jet_from, jet_to):
    pixels = step_row(width, jet_from, jet_to)
    pixels[column] += 200
    return pixels


def reference_row(width, center):
    return step_row(width, center - 18, center + 18)


def check_edges(pixels, threshold, wanted):
    found = {edge.column: edge for edge in model.find_edges(pixels, threshold)}
    for column, offset in wanted.items():
        if column not in found or found[column].position - 256 * column != offset:
            raise AssertionError(f"directed row lost its edge at column {column}")
    return pixels


# STIMULUS
class Frame:
    def __init__(self, first):
        self.first = first
        self.row_ends = []
        self.last = None


class Stimulus:
    def __init__(self, lanes):
        self.lanes = lanes
        self.lines = []
        self.ready = True
        self.checks = []                # called with the lines and the expected outputs
        self.script = []                # (write, address, data) played back to back after the lines

    @property
    def cycle(self):
        return len(self.lines)

    def idle(self, count=1, **fields):
        for _ in range(count):
            self.lines.append(dict(ready=self.ready, **fields))

    def idle_until(self, cycle):
        self.idle(max(0, cycle - self.cycle))

    def mark(self, cycle, **fields):
        self.idle_until(cycle + 1)
        self.lines[cycle].update(fields)

    def frame(self, image, groups=None, frame_last=True, gaps=None):
        width = len(image[0])
        groups = groups or full_groups(self.lanes)
        frame = Frame(self.cycle)
        for group in range(groups):
            for column in range(width):
                if gaps:
                    self.idle(gaps(group, column))
                pixels = []
                for lane in range(self.lanes):
                    row = group * self.lanes + lane
                    pixels.append(image[row][column] if row < len(image) else 0)
                row_last = column == width - 1
                last = row_last and frame_last and group == groups - 1
                self.lines.append(dict(ready=self.ready, valid=True, pixels=tuple(pixels),
                                       row_last=row_last, frame_last=last,
                                       frame_first=group == 0 and column == 0))
                if row_last:
                    frame.row_ends.append(self.cycle - 1)
        frame.first = next(index for index in range(frame.first, self.cycle) if self.lines[index].get("valid"))
        frame.last = self.cycle - 1
        return frame

    def access(self, cycle, address, data=None):
        self.mark(cycle, reg_go=True, reg_we=data is not None, reg_addr=address, reg_wdata=data or 0)

    def accesses(self, start, items):
        """Queue (address, data) items 40 cycles apart; data None reads."""
        cycle = start
        for address, data in items:
            self.access(cycle, address, data)
            cycle += model.ACCESS_SPACING
        return cycle

    def encoded(self):
        blank = (0,) * self.lanes
        return [model.encode_inputs(model.Inputs(**{"pixels": blank, **line})) for line in self.lines]


def reads(addresses):
    return [(address, None) for address in addresses]


def read_results(stimulus, frame):
    """RESULT and NECK, read once the frame's pass has certainly ended. Gives the cycle of the RESULT read."""
    cycle = frame.last + model.PASS_LIMIT + 2 * model.MARGIN
    stimulus.accesses(cycle, reads([model.RESULT, model.NECK]))
    return cycle


def tail_for(stimulus, last_pixel, extra=0):
    drain = model.QUEUE_LATENCY + 64
    stimulus.idle_until(last_pixel + model.PASS_LIMIT + 2 * model.MARGIN + drain + extra)


def setup(stimulus, items):
    end = stimulus.accesses(stimulus.cycle, items)
    stimulus.idle_until(end - model.ACCESS_SPACING + model.ACCESS_LANDING + 2)


# MODEL VARIANTS
class CarriedCenter(model.LenoirModel):
    """Center rule changed so that a frame starts from the last update of the frame before."""

    carried = None

    def _open(self, k):
        super()._open(k)
        if self.carried is not None:
            self.frame.center = self.carried

    def _end_group(self, k):
        super()._end_group(k)
        self.carried = self.frame.center


class UpdateTrace(model.LenoirModel):
    """Unchanged rules, keeping the states and bank settings that every drive update starts from."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.updates = []

    def _frame_done(self, k, last_pixel):
        before = (self.delay_state, self.amplitude_state, self.banks[self.filling].settings)
        passes = len(self.passes)
        super()._frame_done(k, last_pixel)
        if len(self.passes) > passes:
            self.updates.append((*before, self.passes[-1]))


def run_variant(variant, lines, lanes):
    design = variant(lanes)
    for line in lines:
        design.step(model.decode_inputs(line, lanes))
    design.finish()
    return design


def group_words(expected, frame, group, count):
    words = dict(expected.profile)
    return [words[frame.row_ends[group] + model.LANE_DEPTH + lane] for lane in range(count)]


def word_pair(word):
    return bool(word >> 46 & 1)


def word_midpoint(word):
    return ((word >> 16 & 0xFFFF) + (word & 0xFFFF)) >> 1


def center_hand_over(lanes, before, after):
    last_rows = FRAME_ROWS - (full_groups(lanes) - 1) * lanes

    def check(lines, expected):
        last_group = group_words(expected, before, -1, last_rows)
        if not all(map(word_pair, last_group)) or abs(word_midpoint(last_group[-1]) - 256 * SATELLITE) > 512:
            raise AssertionError("the satellite does not move the center to its column")
        if not all(map(word_pair, group_words(expected, after, 0, lanes))):
            raise AssertionError("the first group after the satellite finds no pair about the start center")
        carried = group_words(run_variant(CarriedCenter, lines, lanes).expected, after, 0, lanes)
        if any(map(word_pair, carried)):
            raise AssertionError("a center carried over from the satellite still finds pairs")

    return check


def settings_with_bank(lanes, update):
    def check(lines, expected):
        trace = run_variant(UpdateTrace, lines, lanes)
        delay, amplitude, settings, item = trace.updates[update]
        retuned = replace(settings, **{SETTING_FIELDS[address]: value for address, value in RETUNE})
        if trace.updates[update + 1][2] != retuned:
            raise AssertionError("the frame after the retune is not filtered with the new settings")
        states = model.kalman_update(delay, amplitude, item.track.breakoff, retuned)
        if model.drive_values(*states) == (item.delay, item.amplitude):
            raise AssertionError("the retuned settings leave the drive update of the frame before unchanged")

    return check


class BankTrace(model.LenoirModel):
    """Unchanged rules, keeping the entries and settings of every bank that is tracked."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.tracked = []

    def _frame_done(self, k, last_pixel):
        bank = self.banks[self.filling]
        passes = len(self.passes)
        super()._frame_done(k, last_pixel)
        if len(self.passes) > passes:
            self.tracked.append(([bank.entries[row] for row in range(bank.rows)], bank.settings))


def pass_of(trace, frame):
    """Number of the frame's pass among all passes of the run."""
    for index, item in enumerate(trace.passes):
        if item.last_pixel == frame.last:
            return index
    raise AssertionError(f"the frame whose last pixel is at cycle {frame.last} is not tracked")


def tracking_outcome(entries, settings, **changes):
    settings = replace(settings, **changes)
    result = model.track(entries, settings.break_width, settings.hysteresis)
    return result.breakoff, result.necks, result.narrowest, model.label_drops(entries, result.breakoff)


def break_width_from_next_frame(lanes, tracked):
    def check(lines, expected):
        trace = run_variant(BankTrace, lines, lanes)
        (entries, settings), (next_entries, next_settings) = trace.tracked[tracked:tracked + 2]
        if settings.break_width == NEXT_BREAK_WIDTH or next_settings.break_width != NEXT_BREAK_WIDTH:
            raise AssertionError("the early break width write is not taken by the next frame alone")
        if not settings.restart:
            raise AssertionError("the frame with the early write carries no restart")
        if tracking_outcome(entries, settings) == tracking_outcome(entries, settings, break_width=NEXT_BREAK_WIDTH):
            raise AssertionError("the early break width would not change the frame's results")
        if (tracking_outcome(next_entries, next_settings)
                == tracking_outcome(next_entries, next_settings, break_width=settings.break_width)):
            raise AssertionError("the next frame would give the same results with the old break width")

    return check


def delay_gain_from_next_frame(lanes, update):
    def check(lines, expected):
        trace = run_variant(UpdateTrace, lines, lanes)
        old = trace.updates[update - 1][2].delay_gain
        delay, amplitude, settings, item = trace.updates[update]
        if old == NEXT_DELAY_GAIN or settings.delay_gain != NEXT_DELAY_GAIN:
            raise AssertionError("the late delay gain write is not taken by the next frame alone")
        states = model.kalman_update(delay, amplitude, item.track.breakoff, replace(settings, delay_gain=old))
        if model.drive_values(*states) == (item.delay, item.amplitude):
            raise AssertionError("the old delay gain gives the same drive update")

    return check


def states_held(lanes, frame):
    def check(lines, expected):
        trace = run_variant(BankTrace, lines, lanes)
        entries, settings = trace.tracked[pass_of(trace, frame)]
        if tracking_outcome(entries, settings)[0] != FRAME_ROWS:
            raise AssertionError("the unbroken jet has a break-off row")
        updates = [drive[0] for drive in expected.drives]
        if frame.last not in updates[1:]:
            raise AssertionError("the unbroken jet gives no drive update after another one")
        update = updates.index(frame.last)
        if expected.drives[update][1:] != expected.drives[update - 1][1:]:
            raise AssertionError("the drive update of the unbroken jet differs from the one before")

    return check


def wide_below_top(lanes, frame, rows):
    def check(lines, expected):
        trace = run_variant(BankTrace, lines, lanes)
        entries, settings = trace.tracked[pass_of(trace, frame)]
        smoothed = model.track(entries, settings.break_width, settings.hysteresis).smoothed
        if any(value >= settings.break_width for value in smoothed[:rows]):
            raise AssertionError("the hidden top rows of the jet are wide")
        if tracking_outcome(entries, settings)[0] == FRAME_ROWS:
            raise AssertionError("the jet hidden at the top has no break-off row")

    return check


def read_cycles(stimulus):
    return [cycle for cycle, line in enumerate(stimulus.lines) if line.get("reg_go") and not line.get("reg_we")]


def read_addresses(stimulus):
    return [stimulus.lines[cycle]["reg_addr"] for cycle in read_cycles(stimulus)]


def read_at(stimulus, expected, cycle):
    """Data of the read queued in the given cycle."""
    cycles = read_cycles(stimulus)
    if cycle not in cycles:
        raise AssertionError(f"no register read is queued at cycle {cycle}")
    return expected.reads[cycles.index(cycle)][1]


def necks_read(stimulus, index):
    """The chosen NECK read, and the RESULT read before it, see a pass that found necks."""
    def check(lines, expected):
        values = list(zip(read_addresses(stimulus), [data for mask, data in expected.reads]))
        position = [place for place, (address, data) in enumerate(values) if address == model.NECK][index]
        result = next(data for address, data in reversed(values[:position]) if address == model.RESULT)
        if values[position][1] == 0xFFFF or result >> 24 == 0:
            raise AssertionError("the NECK read does not follow a pass that found necks")

    return check


def band_frame(seed):
    """A wide band in row 0, none in rows 1 and 2, then a narrow band on every odd row."""
    shapes = [[(6.0, 26.0)], [], []] + [[(12.0, 20.0)] if row % 2 else [] for row in range(3, FRAME_ROWS)]
    return render(NARROW, shapes, seed)


def lane_wide_frame(lanes):
    return [[2000] * lanes for _ in range(FRAME_ROWS)]


def swap_takes_next_row_zero(stimulus, pairs):
    """Each band frame is tracked from its own rows although the next frame's row 0 leaves in its swap cycle."""
    lanes = stimulus.lanes
    band_rows = list(range(3, FRAME_ROWS, 2))

    def check(lines, expected):
        trace = run_variant(BankTrace, lines, lanes)
        words = dict(expected.profile)
        banks = set()
        for band, plain, band_read, plain_read in pairs:
            swap = band.last + model.LANE_DEPTH + lanes
            if plain.first != band.last + 1 or plain.row_ends[0] + model.LANE_DEPTH != swap:
                raise AssertionError("the next frame's row 0 word does not leave in the band frame's swap cycle")
            tracked = pass_of(trace, band)
            if trace.passes[tracked].swap != swap or not tracked or trace.passes[tracked - 1].rows % FRAME_ROWS == 0:
                raise AssertionError("the band frame's pass is not the one after a pass of fewer than 256 rows")
            banks.add(trace.passes[tracked].bank)

            entries, settings = trace.tracked[tracked]
            if entries[0] != words[band.row_ends[0] + model.LANE_DEPTH] & ((1 << 48) - 1):
                raise AssertionError("the band frame's pass does not read its own row 0")
            breakoff, *_, records = tracking_outcome(entries, settings)
            if breakoff != 1 or [record >> 48 & 0xFF for record in records] != band_rows:
                raise AssertionError("the band frame does not break off at row 1 with a drop on every odd row")
            if not set(records) <= set(expected.records):
                raise AssertionError("the band frame's records are not all expected at the record port")
            result = read_at(stimulus, expected, band_read)
            if result & 0x1FF != 1 or result >> 16 & 0xFF != len(band_rows):
                raise AssertionError("the RESULT read after the band frame's pass does not show its break-off")

            entries, settings = trace.tracked[pass_of(trace, plain)]
            if word_pair(entries[0]) or entries[0] != words[swap] & ((1 << 48) - 1):
                raise AssertionError("the next frame's pass does not read its own row 0")
            if (tracking_outcome(entries, settings)[0] != FRAME_ROWS
                    or read_at(stimulus, expected, plain_read) & 0x1FF != FRAME_ROWS):
                raise AssertionError("the frame of lane-wide rows has a break-off row")

        if banks != {0, 1}:
            raise AssertionError("the band frames are not tracked from both banks")

    return check


# RUNS
def run_workload(lanes):
    stimulus = Stimulus(lanes)
    setup(stimulus, KALMAN_SETUP)

    # Satellite in the first frame's last group, then a jet about the start center
    shapes = drifting_tail(jet_shapes(11, 126.3, 14.0, 172, 21), lanes, 126.3, SATELLITE)
    first = stimulus.frame(jet_render(256, 11, shapes))
    second = stimulus.frame(jet_image(256, 12, 128.0, 10.0, 158, 18))
    third = stimulus.frame(jet_image(256, 13, 123.4, 15.5, 186, 24))
    stimulus.checks.append(center_hand_over(lanes, first, second))

    # Gains retuned in mid-frame, taken by the third frame only
    stimulus.accesses((second.first + second.last) // 2, RETUNE)
    stimulus.checks.append(settings_with_bank(lanes, 1))

    # Necks of the wide jets, read after each pass
    for frame in (first, second, third):
        read_results(stimulus, frame)
    stimulus.checks.extend(necks_read(stimulus, index) for index in range(3))
    tail_for(stimulus, third.last)
    return stimulus


def run_directed(lanes):
    stimulus = Stimulus(lanes)
    width = 256
    patterns = [
        check_edges(bright_pixel_row(width, 140, 100, 160), 0x200, {139: -120}),
        check_edges(faint_dip_row(width, 97, 151), 0x200, {97: 0, 151: 0}),
        check_edges(step_row(width, 4, width - 5), 0x200, {4: 0, width - 5: 0}),
        check_edges(step_row(width, 108, 251), 0x200, {108: 0, 251: 0}),
        step_row(width, 108, 252),
        bright_pixel_row(width, 60, 110, 146),
    ]
    if any(edge.column > 251 for edge in model.find_edges(patterns[4], 0x200)):
        raise AssertionError("gradient peak at column 252 gave an edge")

    groups = len(patterns)
    image = []
    for group in range(groups):
        for lane in range(lanes):
            if lane == lanes - 1:
                image.append(reference_row(width, 128))
            else:
                image.append(patterns[(group + lane) % len(patterns)])
    rng = random.Random(3)
    gap_columns = {0, 1, 100, 200, 250, 254, 255}

    def gaps(group, column):
        return rng.randint(1, 3) if group % 2 and column in gap_columns else 0

    stimulus.idle(8)
    frame = stimulus.frame(image, groups=groups, frame_last=False, gaps=gaps)
    stimulus.access(frame.first + 200, START_CENTER, 0x1280)
    stimulus.idle(2)
    stimulus.idle(1, abort=True)
    stimulus.idle(3)

    width = 37
    odd = [
        check_edges(step_row(width, 4, width - 5), 0x200, {4: 0, width - 5: 0}),
        check_edges(step_row(width, 10, 26), 0x200, {10: 0, 26: 0}),
        check_edges(faint_dip_row(width, 9, width - 5), 0x200, {9: 0, width - 5: 0}),
    ]
    image = [odd[row % 3] for row in range(3 * lanes)]
    stimulus.frame(image, groups=3, frame_last=False)
    stimulus.idle(1, abort=True)
    stimulus.idle(model.LANE_DEPTH + lanes + 8)
    return stimulus


def run_abort(lanes):
    stimulus = Stimulus(lanes)
    setup(stimulus, NARROW_SETUP)
    image = narrow_jet(31, 160)
    partial = dict(frame_last=False)

    # Abort mid-row with a pixel, then mid-row without one, then between frames
    frame = stimulus.frame(image, groups=4, **partial)
    stimulus.lines[frame.row_ends[2] + 11]["abort"] = True
    stimulus.idle(4)
    stimulus.frame(image, groups=2, **partial)
    stimulus.idle(3)
    stimulus.idle(1, abort=True)
    stimulus.idle(6)
    stimulus.idle(1, abort=True)
    stimulus.idle(6)

    # Frame start while a frame is open, then with an abort, open and not
    stimulus.frame(image, groups=2, **partial)
    stimulus.frame(narrow_jet(32, 150), groups=2, **partial)
    frame = stimulus.frame(image, groups=1, **partial)
    stimulus.lines[frame.first]["abort"] = True
    stimulus.idle(6)
    frame = stimulus.frame(image, groups=1, **partial)
    stimulus.lines[frame.first]["abort"] = True
    stimulus.idle(6)

    # Abort with the frame's last pixel
    frame = stimulus.frame(image, groups=3)
    stimulus.lines[frame.last]["abort"] = True
    stimulus.idle(6)

    # Abort in mid-frame while the sensor sends the rest of the frame up to its last pixel
    rest = stimulus.frame(narrow_jet(35, 168))
    stimulus.lines[rest.row_ends[9] + 13]["abort"] = True

    # Clean frame and a stray pixel with row and frame strobes right after its last pixel. The
    # clean frame's swap is due while the next frame is aborted.
    clean = stimulus.frame(narrow_jet(33, 176))
    stimulus.idle(1, valid=True, pixels=stimulus.lines[clean.last]["pixels"], row_last=True, frame_last=True)
    stimulus.frame(narrow_jet(34, 150), groups=1, **partial)
    stimulus.lines[clean.last + 5]["abort"] = True
    tail_for(stimulus, clean.last, 40)
    stimulus.accesses(stimulus.cycle, reads([model.FRAMES, model.ERRORS]))
    stimulus.idle(model.ACCESS_SPACING)
    return stimulus


def run_short(lanes, stimulus=None):
    if stimulus is None:
        stimulus = Stimulus(lanes)
    setup(stimulus, NARROW_SETUP)
    stimulus.frame(narrow_jet(41, 150))
    stimulus.frame(narrow_jet(42, 182))

    # A jet that never breaks off holds the Kalman states. Its wide last rows come just before
    # a tracked frame whose narrow top rows must not count as a break-off.
    unbroken = stimulus.frame(unbroken_jet(45))
    stimulus.checks.append(states_held(lanes, unbroken))
    stimulus.frame(narrow_jet(43, 160), groups=3)

    # Jet hidden in the first two groups, and two groups past row 255, which give no words and
    # no bank writes
    image = render(NARROW, [[]] * (2 * lanes), 44) + narrow_jet(44, 170)[2 * lanes:]
    frame = stimulus.frame(image + overrun_rows(lanes, 44), groups=full_groups(lanes) + 2)
    stimulus.checks.append(wide_below_top(lanes, frame, 2 * lanes))
    tail_for(stimulus, frame.last, 40)
    stimulus.accesses(stimulus.cycle, reads([model.FRAMES, model.RESULT, model.NECK]))
    stimulus.idle(model.ACCESS_SPACING)
    stimulus.checks.append(necks_read(stimulus, read_addresses(stimulus).count(model.NECK) - 1))
    return stimulus


def run_overflow(lanes):
    stimulus = Stimulus(lanes)
    stimulus.ready = False
    setup(stimulus, NARROW_SETUP)
    for seed, first_drop in ((51, 22), (52, 20), (53, 24)):
        full = stimulus.frame(many_drops_image(seed, first_drop))
    stimulus.ready = True
    frame = stimulus.frame(narrow_jet(54, 176))
    for line in stimulus.lines[full.last:full.last + model.PASS_LIMIT + 2 * model.MARGIN]:
        line["ready"] = False
    tail_for(stimulus, frame.last)
    stimulus.accesses(stimulus.cycle, reads([model.ERRORS, model.QUEUE, model.RESULT]))
    stimulus.idle(model.ACCESS_SPACING)
    return stimulus


def run_backpressure(lanes):
    stimulus = Stimulus(lanes)
    setup(stimulus, NARROW_SETUP)
    frame = stimulus.frame(narrow_jet(61, 132, wavelength=11))
    tail_for(stimulus, frame.last, 200)
    rng = random.Random(6)
    for line in stimulus.lines[frame.first:]:
        line["ready"] = rng.random() < 0.45
    return stimulus


def run_registers(lanes):
    stimulus = Stimulus(lanes)
    stimulus.idle(100)
    stimulus.frame(narrow_jet(71, 166))

    # Reset values, then every register written while the first frame streams
    cycle = stimulus.accesses(8, reads(ALL_REGISTERS + UNLISTED))
    writes = [
        (THRESHOLD, 0xABCD0180),
        (START_CENTER, 0x00007A40),
        (BREAK_WIDTH, 0x00000480),
        (HYSTERESIS, 0x000000C0),
        (TARGET_ROW, 0xFFFFFF20),
        (DELAY_BASE, 0x0001FFFF),
        (DELAY_PER_ROW, 0x0000FFFF),
        (DELAY_GAIN, 0x00000600),
        (AMP_PER_ROW, 0x00000100),
        (AMP_GAIN, 0x0000FFFF),
        (DELAY_INIT, 0x00001000),
        (AMP_INIT, 0x0000FFF0),
        (CONTROL, 0xFFFFFFFE),
        (0x0E, 0x12345678),
        (0x20, 0xFFFFFFFF),
    ]
    stimulus.accesses(cycle, writes)

    # Threshold change that the last group of a discarded 256-pixel frame must not see
    width = 256
    rows = render(width, jet_shapes(72, 122.25, 13.0, 200, 20), 72)[:2 * lanes]
    faint = [3000 - 80] * 250 + [3000 - 40] + [3000] * 5
    rows += [check_edges(list(faint), 0x180, {250: 0})] * lanes
    if any(edge.column == 250 for edge in model.find_edges(faint, 0x500)):
        raise AssertionError("the faint edge must fall below the new threshold")
    partial = stimulus.frame(rows, groups=3, frame_last=False)
    stimulus.accesses(partial.first + 100, [(THRESHOLD, 0x0500), (START_CENTER, NARROW_CENTER), (CONTROL, 1)])

    # Writes two cycles after the frame's first pixel and one cycle before its last, taken by the
    # next frame only. The early one lands before the frame's row 0 write, and the frame's restart
    # must survive it.
    second = stimulus.frame(narrow_jet(73, 178))
    early = second.first + 2
    if early + model.ACCESS_LANDING >= second.row_ends[0] + model.LANE_DEPTH:
        raise AssertionError("the early write may land after the frame's row 0 write")
    stimulus.access(early, BREAK_WIDTH, NEXT_BREAK_WIDTH)
    stimulus.access(second.last - 1, DELAY_GAIN, NEXT_DELAY_GAIN)
    stimulus.idle(30)
    third = stimulus.frame(narrow_jet(74, 196))
    stimulus.checks.append(break_width_from_next_frame(lanes, 1))
    stimulus.checks.append(delay_gain_from_next_frame(lanes, 2))

    # Results of the frame with the early write, read while the next one streams
    read_results(stimulus, second)
    stimulus.checks.append(necks_read(stimulus, 1))
    tail_for(stimulus, third.last, 60)
    stimulus.accesses(stimulus.cycle, reads(ALL_REGISTERS + [0x0E, 0x20]))
    stimulus.idle(model.ACCESS_SPACING)
    return stimulus


def core_reset(stimulus, first, length):
    for cycle in range(first, first + length):
        stimulus.mark(cycle, core_reset=True)
    return first + length - 1


def run_reset_core(lanes):
    stimulus = Stimulus(lanes)
    rng = random.Random(8)
    setup(stimulus, NARROW_SETUP)
    first = stimulus.frame(narrow_jet(81, 170))

    # Reset while the first frame is tracked, so its pass never ends
    swap = first.last + model.LANE_DEPTH + lanes
    stimulus.frame(narrow_jet(82, 160), groups=12, frame_last=False)
    core_reset(stimulus, swap + rng.randint(30, 200), 9)

    # Released two cycles before a frame start, which is accepted
    stimulus.idle(30)
    start = stimulus.cycle + 20
    core_reset(stimulus, start - RELEASE_ACCEPTED - 11, 12)
    stimulus.idle_until(start)
    third = stimulus.frame(narrow_jet(83, 165), groups=16, frame_last=False)
    core_reset(stimulus, third.row_ends[7] + rng.randint(1, 30), 9)

    # Released in the cycle before a frame start, which is ignored
    stimulus.idle(30)
    start = stimulus.cycle + 30
    last = core_reset(stimulus, start - RELEASE_IGNORED - 19, 20)
    stimulus.idle_until(start)
    stimulus.frame(narrow_jet(84, 165), groups=14, frame_last=False)
    stimulus.accesses(last + 2 * model.ACCESS_SPACING, NARROW_SETUP)

    fifth = stimulus.frame(narrow_jet(86, 158))
    tail_for(stimulus, fifth.last, 40)
    stimulus.accesses(stimulus.cycle, reads([model.FRAMES, model.ERRORS, model.DRIVE, model.START_CENTER]))
    stimulus.idle(model.ACCESS_SPACING)
    return stimulus


def random_traffic(stimulus, rng, until, image):
    """Partial frames with valid gaps and aborts, each cut off by the next frame start."""
    def gaps(group, column):
        return 1 if rng.random() < 0.2 else 0

    while stimulus.cycle < until:
        stimulus.frame(image, groups=rng.randint(2, 8), frame_last=False, gaps=gaps)
        if rng.random() < 0.3:
            stimulus.idle(rng.randint(0, 5), abort=True)


def run_reset_reg(lanes):
    stimulus = Stimulus(lanes)
    rng = random.Random(9)
    stimulus.idle(20)
    random_traffic(stimulus, rng, 1600, narrow_jet(91, 170))
    stimulus.idle(model.LANE_DEPTH + lanes + 8)
    for start in range(100, stimulus.cycle - 40, 150):
        for cycle in range(start, start + rng.randint(9, 14)):
            stimulus.mark(cycle, reg_reset=True)
    return stimulus


def run_reset_both(lanes):
    stimulus = Stimulus(lanes)
    rng = random.Random(10)
    kinds = ["core", "both", "core_then_reg", "reg_then_core"] * 4
    spacing = 96
    zone_end = 200 + spacing * len(kinds)

    stimulus.idle(20)
    random_traffic(stimulus, rng, zone_end, narrow_jet(101, 170))

    for index, kind in enumerate(kinds):
        start = 200 + spacing * index
        core_start = start + (4 if kind == "reg_then_core" else 0)
        reg_start = start + (4 if kind == "core_then_reg" else 0)
        core_reset(stimulus, core_start, 9)
        if kind != "core":
            for cycle in range(reg_start, reg_start + 9):
                stimulus.mark(cycle, reg_reset=True)

    stimulus.idle(40)
    frame = stimulus.frame(narrow_jet(102, 160))
    tail_for(stimulus, frame.last)
    return stimulus


# MEMORY TEST
MARCH_C_MINUS = (               # address order (1 up, -1 down) and operations of each element
    (1, ("w0",)),
    (1, ("r0", "w1")),
    (1, ("r1", "w0")),
    (-1, ("r0", "w1")),
    (-1, ("r1", "w0")),
    (1, ("r0",)),
)
CHECKERBOARD = 0x5555_5555_5555
BACKGROUNDS = ("solid", "checkerboard")
MACROS = (model.BANK_A, model.BANK_B, model.QUEUE_LOW, model.QUEUE_HIGH)


def march_word(background, macro, address, bit):
    """Word that stands for 0 or 1: all zeros, or the checkerboard, which is inverted at odd addresses."""
    zero = 0
    if background == "checkerboard":
        zero = CHECKERBOARD if address % 2 == 0 else ~CHECKERBOARD
    return (zero ^ -bit) & model.macro_mask(macro)


def is_bank(macro):
    return model.MACRO_BITS[macro] > 32


class TestController:
    """Register accesses of a test controller, as (address, data) items with data None for a read.

    A data register is written only when the word needs another value in it."""

    def __init__(self, select=None):
        self.items = []
        self.data = [None, None, None]
        self.selected = select

    def select(self, macro):
        if macro != self.selected:
            self.items.append((model.MEMTEST, 1 | macro << 1))
            self.selected = macro

    def write_word(self, macro, address, word):
        self.select(macro)
        for index in range(3 if is_bank(macro) else 2):
            part = word >> (16 * index) & 0xFFFF
            if part != self.data[index]:
                self.items.append((model.MEM_DATA0 + index, part))
                self.data[index] = part
        self.items.append((model.MEM_ACCESS, 0x100 | address))

    def read_word(self, macro, address):
        self.select(macro)
        self.items.append((model.MEM_ACCESS, address))
        self.read_registers(macro)

    def read_registers(self, macro):
        self.items.append((model.MEM_READ_LOW, None))
        if is_bank(macro):
            self.items.append((model.MEM_READ_HIGH, None))

    def script(self):
        return [(data is not None, address, data or 0) for address, data in self.items]


def march_c_minus(controller):
    for background in BACKGROUNDS:
        for macro in MACROS:
            for order, operations in MARCH_C_MINUS:
                for address in range(model.MACRO_WORDS)[::order]:
                    for operation in operations:
                        if operation[0] == "w":
                            controller.write_word(macro, address, march_word(background, macro, address, int(operation[1])))
                        else:
                            controller.read_word(macro, address)
    return controller


def run_march(lanes):
    stimulus = Stimulus(lanes)
    stimulus.idle(8)
    stimulus.access(8, model.MEMTEST, 1)
    stimulus.access(8 + 2 * model.ACCESS_SPACING, model.MEMTEST)
    stimulus.idle(model.ACCESS_SPACING)
    stimulus.script = march_c_minus(TestController(select=model.BANK_A)).script()

    def check(lines, expected):
        if expected.reads[0][1] != 0x101:
            raise AssertionError("ACTIVE is not high before the march")
        halves = {0, 0xFFFF, 0xFFFFFFFF, 0x5555, 0xAAAA, 0x55555555, 0xAAAAAAAA}
        if {data for mask, data in expected.reads[1:]} != halves:
            raise AssertionError("the march reads do not give exactly the halves of both backgrounds")

    stimulus.checks.append(check)
    return stimulus


def short_drop_frame(seed):
    """Twelve rows: a jet that breaks off at row 5 and two drops below it."""
    shapes = [[(11.5, 20.5)]] * 5 + [[], []] + [[(12.5, 19.5)]] * 3 + [[], [(13.5, 18.5)]]
    return render(NARROW, shapes, seed)


def records_written(stimulus):
    """Records that the passes of the lines so far write into the queue."""
    design = model.LenoirModel(stimulus.lanes)
    for line in stimulus.encoded():
        design.step(model.decode_inputs(line, stimulus.lanes))
    return sum(len(item.records) for item in design.passes if item.killed is None)


def restart_lost(lanes, tracked):
    def check(lines, expected):
        delay, amplitude, settings, item = run_variant(UpdateTrace, lines, lanes).updates[tracked]
        if settings.restart:
            raise AssertionError("the restart taken by the discarded frame reaches the next tracked frame")
        states = model.kalman_update(delay, amplitude, item.track.breakoff, replace(settings, restart=True))
        if model.drive_values(*states) == (item.delay, item.amplitude):
            raise AssertionError("a restart would leave the drive update unchanged")

    return check


def read_expected(stimulus, expected, address, index):
    values = [data for (mask, data), read in zip(expected.reads, read_addresses(stimulus)) if read == address]
    return values[index]


def run_memtest_modes(lanes):
    stimulus = Stimulus(lanes)
    stimulus.ready = False
    setup(stimulus, NARROW_SETUP)
    spacing = model.ACCESS_SPACING
    pattern_rows = range(12, 16)

    # A frame of many drops whose records wait in the queue, then a jet whose pass runs when the
    # mode is asked for in mid-row of the frame after it. The reader takes records from just
    # before the write on, so records leave in the cycles in which it may be performed.
    many = stimulus.frame(many_drops_image(111, 23))
    jet = stimulus.frame(narrow_jet(112, 170))
    stimulus.ready = True
    open_frame = stimulus.frame(narrow_jet(113, 160), groups=8, frame_last=False)
    enable_write = open_frame.row_ends[1] + 1
    for line in stimulus.lines[:enable_write - 8]:
        line["ready"] = False

    # SELECT alone, as a controller writes it to tell release 1.1 from 1.0, enters no mode
    stimulus.accesses(many.first + 100, [
        (model.MEMTEST, model.QUEUE_HIGH << 1),
        (model.MEMTEST, None),
        (model.ID, None),
        (model.MEM_READ_HIGH, None),
    ])
    stimulus.accesses(enable_write - spacing, [(model.MEM_DATA0, 0x0BAD), (model.MEMTEST, 1)])

    # Before ACTIVE: status, and a test write that is stored and starts nothing
    cycle = stimulus.accesses(enable_write + spacing, [
        (model.MEM_ACCESS, 0x100 | 200),
        (model.MEMTEST, None),
        (model.MEM_READ_LOW, None),
        (model.MEM_READ_HIGH, None),
        (model.MEM_ACCESS, None),
    ])

    # Frame starts while the mode holds the pixel port closed
    stimulus.frame(narrow_jet(114, 150), groups=3, frame_last=False)
    rng = random.Random(11)
    for line in stimulus.lines[enable_write + spacing:]:
        line["ready"] = rng.random() < 0.5
    stimulus.ready = True
    settle = jet.last + model.PASS_LIMIT + 2 * model.MARGIN + 200
    stimulus.idle_until(max(cycle, settle))
    stimulus.frame(narrow_jet(115, 150), groups=2, frame_last=False)

    # ACTIVE: the read registers as the functional reads left them, SELECT changed while
    # ACTIVE, then test reads of frame rows and records, and test writes of all four macros
    test = TestController(select=model.BANK_A)
    test.items.append((model.MEMTEST, None))
    for macro in MACROS:
        test.select(macro)
        test.items.append((model.MEMTEST, None))
        test.read_registers(macro)
    test.read_word(model.BANK_A, 200)
    test.read_word(model.BANK_B, 37)
    test.read_word(model.QUEUE_LOW, 3)
    test.read_word(model.QUEUE_HIGH, 3)
    words = {}
    seeds = random.Random(12)
    for macro in MACROS:
        for address in (0, 85, 170, 255):
            words[macro, address] = seeds.getrandbits(model.MACRO_BITS[macro])
            test.write_word(macro, address, words[macro, address])
        test.read_registers(macro)
    for macro, address in words:
        test.read_word(macro, address)

    # Pairs above the rows of the next frame, which its pass must never read, and test words
    # where its records will be written
    for row in pattern_rows:
        test.write_word(model.BANK_A, row, 1 << 46 | 0x1800 << 16 | 0x0400)
    test.read_word(model.BANK_A, pattern_rows[-1])
    pointer = records_written(stimulus)
    for offset in range(4):
        test.write_word(model.QUEUE_LOW, (pointer + offset) % model.MACRO_WORDS, 0xDEAD0000 | offset)
        test.write_word(model.QUEUE_HIGH, (pointer + offset) % model.MACRO_WORDS, 0xBEEF0000 | offset)
    cycle = stimulus.accesses(stimulus.cycle + 8, test.items)

    # Leaving the mode: the next frame is short and its pass reads only its own rows
    test_clear = cycle
    cycle = stimulus.accesses(test_clear, [(model.MEMTEST, 0)])
    stimulus.idle_until(test_clear + model.ACCESS_LANDING + 1)
    short = stimulus.frame(short_drop_frame(116), groups=3)
    stimulus.accesses(cycle, [(model.MEMTEST, None), (model.MEM_READ_LOW, None), (model.MEM_ACCESS, None)])

    # The mode asked for with the last pixel of a frame, whose rows are still in the lanes. The
    # frame that opens in the next cycle is discarded, and the restart that it took is lost.
    stimulus.idle_until(short.last + model.PASS_LIMIT + 2 * model.MARGIN)
    last_rows = stimulus.frame(narrow_jet(117, 176))
    stimulus.access(last_rows.first + 300, CONTROL, 1)
    stimulus.access(last_rows.last, model.MEMTEST, 1 | model.QUEUE_HIGH << 1)
    stimulus.frame(narrow_jet(118, 150), groups=4, frame_last=False)
    stimulus.frame(narrow_jet(120, 150), groups=2, frame_last=False)

    # A reader that takes no record keeps ACTIVE low while the queue macros hold committed records
    held = last_rows.last + model.PASS_LIMIT + 2 * model.MARGIN
    stimulus.access(held, model.MEMTEST)
    stimulus.idle_until(held + spacing)
    for line in stimulus.lines[last_rows.last - spacing:]:
        line["ready"] = False
    stimulus.idle_until(held + 400)
    cycle = stimulus.accesses(stimulus.cycle, reads([model.MEMTEST, model.FRAMES, model.ERRORS, model.RESULT]))
    test = TestController(select=model.QUEUE_HIGH)
    test.read_registers(model.QUEUE_HIGH)
    test.read_word(model.BANK_B, 100)
    test.read_word(model.BANK_A, 0)
    test.read_word(model.BANK_A, pattern_rows[0])
    cycle = stimulus.accesses(cycle, test.items)

    # Leaving the mode again, and a full frame processed as usual
    cycle = stimulus.accesses(cycle, [(model.MEMTEST, 0)])
    stimulus.idle_until(cycle)
    final = stimulus.frame(narrow_jet(119, 166))
    tail_for(stimulus, final.last, 40)
    stimulus.accesses(stimulus.cycle, reads([model.FRAMES, model.ERRORS, model.QUEUE, model.MEMTEST, CONTROL]))
    stimulus.idle(spacing)
    stimulus.checks.append(restart_lost(lanes, 4))

    def outcomes(lines, expected):
        memtest = [read_expected(stimulus, expected, model.MEMTEST, index)
                   for index in range(read_addresses(stimulus).count(model.MEMTEST))]
        if memtest[:3] != [0x006, 0x001, 0x101]:
            raise AssertionError("SELECT alone, ENABLE while the pass runs and ACTIVE after it read back otherwise")
        if 0x007 not in memtest or memtest[memtest.index(0x007) + 1] != 0x107:
            raise AssertionError("the records held by the reader do not keep ACTIVE low")
        wanted = [
            (model.MEM_READ_LOW, 0, 0, "MEM_READ_LOW is not zero while ACTIVE is low"),
            (model.MEM_READ_HIGH, 1, 0, "MEM_READ_HIGH is not zero while ACTIVE is low"),
            (model.ERRORS, 0, 2, "the frames open at the two ENABLE writes are not both counted as aborted"),
            (model.FRAMES, 1, 5, "the frames after the mode are not all tracked"),
        ]
        for address, index, value, text in wanted:
            if read_expected(stimulus, expected, address, index) & 0xFFFF != value:
                raise AssertionError(text)

    stimulus.checks.append(outcomes)
    return stimulus


def run_back_to_back(lanes, stimulus=None):
    if stimulus is None:
        stimulus = Stimulus(lanes)
    setup(stimulus, [(THRESHOLD, 300), (START_CENTER, NARROW_CENTER), (BREAK_WIDTH, 0x0600)])
    settle = model.PASS_LIMIT + 2 * model.MARGIN + 2 * model.ACCESS_SPACING

    # A band frame, then at once a frame of lane-wide rows, whose row 0 word leaves in the cycle
    # of the band frame's swap. Each pair follows a short frame, so the pass before it ends on a
    # read row other than 0, and the two pairs are filled into opposite banks.
    pairs = []
    for seed in (131, 132):
        stimulus.frame(short_drop_frame(seed), groups=3)
        stimulus.idle(8)
        band = stimulus.frame(band_frame(seed))
        resume = band.last + settle

        def gaps(group, column):
            return max(0, resume - stimulus.cycle) if (group, column) == (1, 0) else 0

        plain = stimulus.frame(lane_wide_frame(lanes), gaps=gaps)
        pairs.append((band, plain))
        stimulus.idle_until(plain.last + settle)

    pairs = [(band, plain, read_results(stimulus, band), read_results(stimulus, plain)) for band, plain in pairs]
    tail_for(stimulus, pairs[-1][1].last, 40)
    stimulus.accesses(stimulus.cycle, reads([model.FRAMES, model.ERRORS]))
    stimulus.idle(model.ACCESS_SPACING)
    stimulus.checks.append(swap_takes_next_row_zero(stimulus, pairs))
    return stimulus


def run_short_swap(lanes):
    """The release's short run, then back-to-back frames at the swap."""
    return run_back_to_back(lanes, run_short(lanes))


RUNS = {
    "workload": run_workload,
    "directed": run_directed,
    "abort": run_abort,
    "short": run_short,
    "overflow": run_overflow,
    "backpressure": run_backpressure,
    "registers": run_registers,
    "reset_core": run_reset_core,
    "reset_reg": run_reset_reg,
    "reset_both": run_reset_both,
    "march": run_march,
    "memtest_modes": run_memtest_modes,
    "short_swap": run_short_swap,
}


def generate(name, lanes, directory):
    stimulus = RUNS[name](lanes)
    lines = stimulus.encoded()
    if len(lines) >= 1 << 17:
        raise model.UndecidedError(f"{name} needs {len(lines)} stimulus lines")
    expected = model.run_model(lines, lanes, stimulus.script)
    for check in stimulus.checks:
        check(lines, expected)
    directory.mkdir(parents=True, exist_ok=True)
    for stale in directory.iterdir():
        stale.unlink()
    model.write_hex(directory / "stim.hex", lines, 128)
    if stimulus.script:
        model.write_hex(directory / "access.hex", model.encode_script(stimulus.script), 48)
    model.write_expected(directory, expected)
    return len(lines), expected


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--lanes", type=int, default=None)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--runs", nargs="+", choices=sorted(RUNS), help="runs to write, all by default")
    arguments = parser.parse_args()

    lanes = arguments.lanes or read_lanes()
    if not 1 <= lanes <= 6:
        raise SystemExit(f"the stimulus format carries 1 to 6 lanes, not {lanes}")
    for name in arguments.runs or RUNS:
        try:
            cycles, expected = generate(name, lanes, arguments.out / name)
        except model.UndecidedError as error:
            raise SystemExit(f"{name}: outcome not decided by the timing rules: {error}")
        print(f"{name:13s} {cycles:6d} cycles {len(expected.profile):5d} words "
              f"{len(expected.records):4d} records {len(expected.drives):2d} drives {len(expected.reads):3d} reads")


if __name__ == "__main__":
    main()
