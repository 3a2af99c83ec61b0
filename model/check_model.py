#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mce_model as model

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# LITERAL TRANSCRIPTION
# One sample at a time, written straight from the Algorithm section of the
# specification, to hold the vectorized model to it.

def literal_reduce(level):
    rows, columns = len(level), len(level[0])
    result = []
    for j in range((rows + 1) // 2):
        line = []
        for n in range((columns + 1) // 2):
            def vertical(r, c):
                c = model.reflect(c, columns)
                return sum(w * level[model.reflect(r + d, rows)][c] for d, w in zip(range(-2, 3), (1, 4, 6, 4, 1)))
            total = sum(w * vertical(2 * j, 2 * n + d) for d, w in zip(range(-2, 3), (1, 4, 6, 4, 1)))
            line.append((total + 128) >> 8)
        result.append(line)
    return result


def literal_expand(level, rows, columns):
    source_rows, source_columns = len(level), len(level[0])

    def at(r, c):
        return level[model.reflect(r, source_rows)][model.reflect(c, source_columns)]

    result = []
    for y in range(rows):
        m = y >> 1
        line = []
        for x in range(columns):
            p = x >> 1
            if y % 2 == 0:
                column = lambda c: at(m - 1, c) + 6 * at(m, c) + at(m + 1, c)
            else:
                column = lambda c: 4 * at(m, c) + 4 * at(m + 1, c)
            if x % 2 == 0:
                total = column(p - 1) + 6 * column(p) + column(p + 1)
            else:
                total = 4 * column(p) + 4 * column(p + 1)
            line.append((total + 32) >> 6)
        result.append(line)
    return result


def literal_map(band, mean, b, registers):
    points = [int(v) for v in registers.curve_point[b]]
    values = [int(v) for v in registers.curve_value[b]]
    slopes = [int(v) for v in registers.curve_slope[b]]
    columns = len(band[0])
    result = []
    for y, line in enumerate(band):
        mapped_line = []
        for x, sample in enumerate(line):
            a = abs(sample)
            i = sum(1 for j in range(1, model.SEGMENTS) if a >= points[j])
            d = a - points[i] if a >= points[i] else 0
            gain = min(values[i] + ((slopes[i] * d) >> 8), 2047)

            energy = sum(min(abs(line[model.reflect(c, columns)]), 4095) ** 2 for c in range(x - 2, x + 3)) >> 11
            noise = int(registers.noise_table[mean[y][x] >> 9]) >> int(registers.noise_shift[b])
            quarters = sum(1 for multiple in range(1, 5) if energy >= multiple * noise)

            cored = (gain * quarters) >> 2
            mapped_line.append(-cored if sample < 0 else cored)
        result.append(mapped_line)
    return result


def literal_frame(frame, registers):
    gaussians = [frame]
    for _ in range(6):
        gaussians.append(literal_reduce(gaussians[-1]))

    mapped = []
    for k in range(6):
        rows, columns = len(gaussians[k]), len(gaussians[k][0])
        mean = literal_expand(gaussians[k + 1], rows, columns)
        band = [[gaussians[k][y][x] - mean[y][x] for x in range(columns)] for y in range(rows)]
        mapped.append(literal_map(band, mean, k, registers))

    reconstruction = [[v << 2 for v in line] for line in gaussians[6]]
    for k in range(5, -1, -1):
        rows, columns = len(mapped[k]), len(mapped[k][0])
        expanded = literal_expand(reconstruction, rows, columns)
        reconstruction = [[4 * mapped[k][y][x] + expanded[y][x] for x in range(columns)] for y in range(rows)]
        if k > 0:
            reconstruction = [[min(max(v, 0), 65535) for v in line] for line in reconstruction]
    output = [[min(max(v >> 2, 0), 16383) for v in line] for line in reconstruction]
    return output, mapped


# INDEX EXTENSION

for size in (3, 4, 17, 64):
    check(model.reflect(-1, size) == 1, f"reflect(-1, {size})")
    check(model.reflect(-2, size) == 2, f"reflect(-2, {size})")
    check(model.reflect(size, size) == size - 2, f"reflect({size}, {size})")
check([model.reflect(i, 2) for i in range(-3, 5)] == [1, 0, 1, 0, 1, 0, 1, 0], "reflect on two samples")
check([model.reflect(i, 3) for i in range(-4, 7)] == [0, 1, 2, 1, 0, 1, 2, 1, 0, 1, 2], "reflect on three samples")
check(all(model.reflect(i, 1) == 0 for i in range(-3, 4)), "reflect on one sample")
indices = np.arange(-40, 80)
check(all(model.reflect_indices(indices, n).tolist() == [model.reflect(int(i), n) for i in indices] for n in (1, 2, 5, 33)),
      "vectorized reflect")

# KERNEL RESPONSES

impulse = np.zeros((64, 64), dtype=np.int64)
impulse[32, 32] = 4096
reduced = model.reduce(impulse)
expected = np.zeros((32, 32), dtype=np.int64)
expected[15:18, 15:18] = [[16, 96, 16], [96, 576, 96], [16, 96, 16]]
check(np.array_equal(reduced, expected), "REDUCE impulse response")

impulse = np.zeros((32, 32), dtype=np.int64)
impulse[16, 16] = 1024
expected = np.zeros((64, 64), dtype=np.int64)
expected[30:35, 30:35] = 16 * np.outer((1, 4, 6, 4, 1), (1, 4, 6, 4, 1))
check(np.array_equal(model.expand(impulse, 64, 64), expected), "EXPAND impulse response")

# AGAINST THE LITERAL TRANSCRIPTION

generator = np.random.default_rng(5)
registers = model.Registers()
registers.curve_point = generator.integers(0, 16384, (6, model.SEGMENTS))
registers.curve_value = generator.integers(0, 2048, (6, model.SEGMENTS))
registers.curve_slope = generator.integers(0, 4096, (6, model.SEGMENTS))
registers.noise_table = generator.integers(0, 30000, model.NOISE_ENTRIES)
registers.noise_shift = generator.integers(0, 8, 6)
y, x = np.mgrid[0:67, 0:66]
frames = [
    generator.integers(0, 16384, (67, 66)),
    (3 * x * x + 5 * y * y + 7 * x * y + 1237 * 3) % 16384,
    8000 + (4000 * np.sin(x / 7.0) * np.cos(y / 9.0)).astype(np.int64),
]
for number, frame in enumerate(frames):
    result = model.process_frame(frame, registers)
    output, mapped = literal_frame(frame.tolist(), registers)
    check(result.output.tolist() == output, f"output of frame {number} against the literal transcription")
    check(all(result.mapped[k].tolist() == mapped[k] for k in range(6)), f"bands of frame {number} against the literal transcription")

# UNITY RECONSTRUCTION
# With unit gain and no coring every band passes unchanged, and each EXPAND of
# R rounds apart from four times the EXPAND of G by at most 2.5 quarters, so
# the output stays within 3 of the input and truncation pulls its mean down by
# less than one.

registers = model.Registers()
segment = np.arange(model.SEGMENTS)
registers.curve_point = np.tile(128 * segment, (6, 1))
registers.curve_value = np.tile(128 * segment, (6, 1))
registers.curve_slope = np.full((6, model.SEGMENTS), 256)
y, x = np.mgrid[0:96, 0:128]
smooth = 8000 + (1500 * np.sin(x / 23.0) * np.cos(y / 31.0)).astype(np.int64)
result = model.process_frame(smooth, registers)
_, _, bands = model.decompose(smooth)
check(max(np.abs(band).max() for band in bands) < 1920, "smooth frame stays below the last breakpoint")
check(all(np.array_equal(result.mapped[k], bands[k]) for k in range(6)), "unity curves pass every band")
error = result.output - smooth
check(np.abs(error).max() <= 3, f"unity reconstruction error {np.abs(error).max()}")
check(-1 < error.mean() <= 0, f"unity reconstruction bias {error.mean():.3f}")

# PIXEL INPUT

registers = model.Registers()
registers.write(model.LINE_LENGTH, 64)
stream = model.PixelInput(registers)
line = [(2 * b + 1) << 16 | 2 * b for b in range(32)]
stream.push(7, 1, 2)
stream.push(line[0], 0, 1)
for b in range(1, 10):
    stream.push(line[b], b == 9, 0)
for b in range(40):
    stream.push(line[b % 32], b == 39, 0)
for b in range(5):
    stream.push(line[b], 0, 2 if b == 4 else 0)
stream.push(7, 1, 0)
check(len(stream.frames) == 1, "one frame from the malformed stream")
frame = stream.frames[0]
check(frame.samples.shape == (3, 64), "frame of three lines")
check(frame.samples[0].tolist() == list(range(20)) + [19] * 44, "short line completed by its last sample")
check(frame.samples[1].tolist() == list(range(64)), "long line cut at W")
check(frame.samples[2].tolist() == list(range(10)) + [9] * 54, "frame end without tlast")
check(frame.line_error and not frame.frame_error, "flags of the malformed stream")

# BAND PACKING

beats = model.pack_band(np.array([[1, -1, 2047, -2047, 5, 6]]), 3)
check(beats.data.tolist() == [0xC005801_7FF_FFF_001, 0xC000000000000006], "band beat packing")
check(beats.last.tolist() == [0, 1] and beats.user.tolist() == [1, 0], "band beat flags")

# RESULT

for message in failures:
    print(f"FAIL {message}")
print(f"{'FAIL' if failures else 'PASS'} model check, {len(failures)} failures")
sys.exit(1 if failures else 0)
