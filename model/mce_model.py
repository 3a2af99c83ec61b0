import copy
from dataclasses import dataclass

import numpy as np

# FORMATS
SEGMENTS = 8
LEVELS = 7
MAPPED_BANDS = 6
STORED_BANDS = 5
NOISE_ENTRIES = 32
SAMPLE_BITS = 14
SAMPLE_MAX = 16383
MAPPED_BITS = 12
MAPPED_MAX = 2047
ENERGY_CLIP = 4095
RECON_MAX = 65535
SAMPLES_PER_BAND_BEAT = 5
EPOCH_COUNT = 4

# FRAME GEOMETRY
MIN_WIDTH = 64
MAX_WIDTH = 1024
MAX_HEIGHT = 1024

# REGISTER MAP
LINE_LENGTH = 0x004
NOISE_SHIFT = 0x00C
NOISE_TABLE = 0x080
CURVE = 0x400
CURVE_BAND_STRIDE = 0x100
CURVE_SEGMENT_STRIDE = 8

KERNEL = (1, 4, 6, 4, 1)


# REGISTERS

class Registers:
    def __init__(self):
        segment = np.arange(SEGMENTS, dtype=np.int64)
        self.line_length = 1024
        self.noise_shift = np.zeros(MAPPED_BANDS, dtype=np.int64)
        self.noise_table = np.zeros(NOISE_ENTRIES, dtype=np.int64)
        self.curve_point = np.tile(np.minimum(1024 * segment, 16383), (MAPPED_BANDS, 1))
        self.curve_value = np.tile(np.minimum(1024 * segment, MAPPED_MAX), (MAPPED_BANDS, 1))
        self.curve_slope = np.tile(np.where(segment < 2, 256, 0), (MAPPED_BANDS, 1))

    def copy(self):
        return copy.deepcopy(self)

    def write(self, address, data):
        # Reserved and read-only addresses ignore writes, as do addresses outside the map.
        if address == LINE_LENGTH:
            self.line_length = data & 0x7FF
        elif address == NOISE_SHIFT:
            for band in range(MAPPED_BANDS):
                self.noise_shift[band] = (data >> (3 * band)) & 0x7
        elif NOISE_TABLE <= address < NOISE_TABLE + 4 * NOISE_ENTRIES and address % 4 == 0:
            self.noise_table[(address - NOISE_TABLE) // 4] = data & 0xFFFF
        elif CURVE <= address < CURVE + CURVE_BAND_STRIDE * MAPPED_BANDS and address % 4 == 0:
            band, offset = divmod(address - CURVE, CURVE_BAND_STRIDE)
            segment, word = divmod(offset, CURVE_SEGMENT_STRIDE)
            if segment >= SEGMENTS:
                return
            if word == 0:
                self.curve_point[band, segment] = data & 0x3FFF
                self.curve_value[band, segment] = (data >> 16) & 0x7FF
            else:
                self.curve_slope[band, segment] = data & 0xFFF

    def width(self):
        return min(max(self.line_length & 0x7FE, MIN_WIDTH), MAX_WIDTH)


# INDEX EXTENSION

def reflect(index, size):
    if size == 1:
        return 0
    period = 2 * (size - 1)
    remainder = index % period
    return remainder if remainder < size else period - remainder


def reflect_indices(index, size):
    if size == 1:
        return np.zeros_like(index)
    period = 2 * (size - 1)
    remainder = np.mod(index, period)
    return np.where(remainder < size, remainder, period - remainder)


# PYRAMID

def reduce(level):
    rows, columns = level.shape
    row_centre = 2 * np.arange((rows + 1) // 2)
    column_centre = 2 * np.arange((columns + 1) // 2)

    vertical = sum(weight * level[reflect_indices(row_centre + offset, rows)]
                   for offset, weight in zip(range(-2, 3), KERNEL))
    total = sum(weight * vertical[:, reflect_indices(column_centre + offset, columns)]
                for offset, weight in zip(range(-2, 3), KERNEL))
    return (total + 128) >> 8


def expand_taps(size, source_size):
    position = np.arange(size)
    half = position >> 1
    odd = (position & 1) == 1
    return [
        (reflect_indices(np.where(odd, half, half - 1), source_size), np.where(odd, 4, 1)),
        (reflect_indices(np.where(odd, half + 1, half), source_size), np.where(odd, 4, 6)),
        (reflect_indices(half + 1, source_size), np.where(odd, 0, 1)),
    ]


def expand(level, rows, columns):
    vertical = sum(weight[:, None] * level[index]
                   for index, weight in expand_taps(rows, level.shape[0]))
    total = sum(weight * vertical[:, index]
                for index, weight in expand_taps(columns, level.shape[1]))
    return (total + 32) >> 6


def decompose(frame):
    gaussians = [np.asarray(frame, dtype=np.int64)]
    for _ in range(LEVELS - 1):
        gaussians.append(reduce(gaussians[-1]))

    means = [expand(gaussians[k + 1], *gaussians[k].shape) for k in range(MAPPED_BANDS)]
    bands = [gaussians[k] - means[k] for k in range(MAPPED_BANDS)]
    return gaussians, means, bands


# BAND MAPPING

def gain_curve(magnitude, points, values, slopes):
    # Counting rather than searching keeps non-ascending breakpoints defined.
    segment = (magnitude[..., None] >= points[1:]).sum(axis=-1)
    point = points[segment]
    offset = np.where(magnitude >= point, magnitude - point, 0)
    return np.minimum(values[segment] + ((slopes[segment] * offset) >> 8), MAPPED_MAX)


def band_energy(band):
    clipped = np.minimum(np.abs(band), ENERGY_CLIP)
    square = clipped * clipped
    columns = band.shape[1]
    centre = np.arange(columns)
    return sum(square[:, reflect_indices(centre + offset, columns)] for offset in range(-2, 3)) >> 11


def noise_level(mean, table, shift):
    return table[mean >> 9] >> shift


def coring_quarters(energy, noise):
    return sum((energy >= multiple * noise).astype(np.int64) for multiple in range(1, 5))


def map_band(band, mean, index, registers):
    gain = gain_curve(np.abs(band),
                      registers.curve_point[index],
                      registers.curve_value[index],
                      registers.curve_slope[index])
    noise = noise_level(mean, registers.noise_table, registers.noise_shift[index])
    quarters = coring_quarters(band_energy(band), noise)

    cored = (gain * quarters) >> 2
    return np.where(band < 0, -cored, cored), quarters


# COLLAPSE

def collapse_output(total):
    return np.clip(total >> 2, 0, SAMPLE_MAX)


def collapse(residual, mapped):
    reconstruction = residual << 2
    for k in range(MAPPED_BANDS - 1, 0, -1):
        reconstruction = np.clip(4 * mapped[k] + expand(reconstruction, *mapped[k].shape), 0, RECON_MAX)

    total = 4 * mapped[0] + expand(reconstruction, *mapped[0].shape)
    return collapse_output(total)


# FRAME

@dataclass
class FrameResult:
    output: np.ndarray
    mapped: list      # L'_0 .. L'_5
    quarters: list    # coring gain of every band sample


def process_frame(frame, registers):
    gaussians, means, bands = decompose(frame)

    mapped = []
    quarters = []
    for k in range(MAPPED_BANDS):
        band_mapped, band_quarters = map_band(bands[k], means[k], k, registers)
        mapped.append(band_mapped)
        quarters.append(band_quarters)

    output = collapse(gaussians[LEVELS - 1], mapped)
    return FrameResult(output, mapped, quarters)


# PIXEL INPUT

@dataclass
class InputFrame:
    samples: np.ndarray
    registers: Registers
    line_error: bool
    frame_error: bool


class PixelInput:
    def __init__(self, registers):
        self.registers = registers
        self.frames = []
        self.lines = None
        self.line = []

    def push(self, data, last, user):
        if user & 1:
            if self.lines is not None:
                self.frame_error = True
                self.end_frame()
            self.start_frame()
        elif self.lines is None:
            return

        if len(self.line) < self.width:
            self.line += [data & SAMPLE_MAX, (data >> 16) & SAMPLE_MAX]
        else:
            self.line_error = True

        if user & 2:
            if not last:
                self.line_error = True
            self.end_frame()
        elif last:
            self.end_line()
            if len(self.lines) == MAX_HEIGHT:
                self.frame_error = True
                self.end_frame()

    def feed(self, beats):
        for data, last, user in zip(*beats):
            self.push(int(data), int(last), int(user))

    def start_frame(self):
        self.frame_registers = self.registers.copy()
        self.width = self.frame_registers.width()
        self.lines = []
        self.line = []
        self.line_error = False
        self.frame_error = False

    def end_line(self):
        if len(self.line) < self.width:
            self.line_error = True
            self.line += [self.line[-1]] * (self.width - len(self.line))
        self.lines.append(self.line)
        self.line = []

    def end_frame(self):
        if self.line:
            self.end_line()
        samples = np.array(self.lines, dtype=np.int64)
        self.frames.append(InputFrame(samples, self.frame_registers, self.line_error, self.frame_error))
        self.lines = None


# STREAM PACKING

@dataclass
class Beats:
    data: np.ndarray
    last: np.ndarray
    user: np.ndarray


def pack_pixels(frame):
    rows, columns = frame.shape
    even = frame[:, 0::2].astype(np.uint64)
    odd = frame[:, 1::2].astype(np.uint64)

    last = np.zeros((rows, columns // 2), dtype=np.uint8)
    last[:, -1] = 1
    user = np.zeros_like(last)
    user[0, 0] |= 1
    user[-1, -1] |= 2
    return Beats((even | (odd << np.uint64(16))).ravel(), last.ravel(), user.ravel())


def frame_epoch(frame_index):
    return (frame_index + 1) % EPOCH_COUNT


def pack_band(mapped, epoch):
    rows, columns = mapped.shape
    beats_per_row = -(-columns // SAMPLES_PER_BAND_BEAT)

    lanes = np.zeros((rows, beats_per_row * SAMPLES_PER_BAND_BEAT), dtype=np.uint64)
    lanes[:, :columns] = mapped & ((1 << MAPPED_BITS) - 1)
    lanes = lanes.reshape(rows, beats_per_row, SAMPLES_PER_BAND_BEAT)
    data = np.full((rows, beats_per_row), np.uint64(epoch) << np.uint64(62), dtype=np.uint64)
    for lane in range(SAMPLES_PER_BAND_BEAT):
        data |= lanes[..., lane] << np.uint64(MAPPED_BITS * lane)

    last = np.zeros((rows, beats_per_row), dtype=np.uint8)
    last[:, -1] = 1
    user = np.zeros_like(last)
    user[0, 0] = 1
    return Beats(data.ravel(), last.ravel(), user.ravel())
