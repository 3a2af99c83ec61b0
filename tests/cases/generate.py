#!/usr/bin/env python3
import math
import sys
from pathlib import Path

import numpy as np

CASES = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES.parents[1] / "model"))
import mce_model as model

# INPUT PATTERN

def pattern(seed, width, height):
    y, x = np.mgrid[0:height, 0:width].astype(np.int64)
    return (3 * x * x + 5 * y * y + 7 * x * y + 1237 * seed) % 16384


def pattern_beats(seed, width, height):
    return model.pack_pixels(pattern(seed, width, height))


# REGISTER SETS

def sampled_curve(shape, ceiling, gain, points):
    points = np.minimum(np.round(points), 16383).astype(np.int64)
    curve = [shape(ceiling, gain, float(point)) for point in points]
    values = np.round(curve).astype(np.int64)
    slopes = np.zeros(model.SEGMENTS, dtype=np.int64)
    for i in range(model.SEGMENTS - 1):
        rise = curve[i + 1] - curve[i]
        slopes[i] = min(round(256 * rise / (points[i + 1] - points[i])), 4095)
    return points, values, slopes


def tanh_shape(ceiling, gain, a):
    return ceiling * math.tanh(gain * a / ceiling)


def exponential_shape(ceiling, gain, a):
    return ceiling * (1 - math.exp(-gain * a / ceiling))


def curve_writes(curves):
    writes = []
    for band, (points, values, slopes) in enumerate(curves):
        for i in range(model.SEGMENTS):
            address = model.CURVE + model.CURVE_BAND_STRIDE * band + model.CURVE_SEGMENT_STRIDE * i
            writes.append((address, int(values[i]) << 16 | int(points[i])))
            writes.append((address + 4, int(slopes[i])))
    return writes


def noise_writes(table, shifts):
    writes = [(model.NOISE_SHIFT, sum(shift << (3 * band) for band, shift in enumerate(shifts)))]
    writes += [(model.NOISE_TABLE + 4 * i, level) for i, level in enumerate(table)]
    return writes


def register_set_a(width):
    # Tanh curves with breakpoints spaced quadratically up to three knee widths.
    gains = (1.5, 2.0, 2.5, 2.5, 2.0, 1.5)
    ceilings = (1024, 1536, 2047, 2047, 1792, 1536)
    segment = np.arange(model.SEGMENTS) / (model.SEGMENTS - 1)
    curves = [sampled_curve(tanh_shape, ceiling, gain, 3 * ceiling / gain * segment ** 2)
              for gain, ceiling in zip(gains, ceilings)]

    table = [64 + 16 * i for i in range(model.NOISE_ENTRIES)]
    shifts = (0, 0, 1, 2, 3, 4)
    return [(model.LINE_LENGTH, width)] + noise_writes(table, shifts) + curve_writes(curves)


def register_set_b(width):
    # Exponential curves with breakpoints spaced evenly up to four knee widths.
    gains = (1.25, 3.0, 2.0, 1.75, 12.0, 1.0)
    ceilings = (2047, 1280, 1792, 2047, 2047, 1024)
    segment = np.arange(model.SEGMENTS) / (model.SEGMENTS - 1)
    curves = [sampled_curve(exponential_shape, ceiling, gain, 4 * ceiling / gain * segment)
              for gain, ceiling in zip(gains, ceilings)]

    # Band 0 gets a dead zone below its first breakpoint, band 2 a reversed
    # run of segments 5 to 10, band 4 the steepest slope in segment 0.
    curves[0][0][0] = 24
    for array in curves[2]:
        array[5:11] = array[5:11][::-1].copy()
    curves[4][2][0] = 4095

    table = [1500 + 250 * i for i in range(model.NOISE_ENTRIES)]
    shifts = (0, 1, 3, 5, 7, 6)
    return [(model.LINE_LENGTH, width)] + noise_writes(table, shifts) + curve_writes(curves)


def register_set_edge(seed, width, height):
    # Register set A with each noise level one count above the band 0 energy
    # of its mean bucket whose sum of squares lies closest below a multiple of
    # 2048. A sum that comes out a few counts high then lifts that sample's
    # coring gain from zero to one quarter.
    writes = register_set_a(width)
    registers = model.Registers()
    register_writes(writes, registers)
    _, means, bands = model.decompose(pattern(seed, width, height))
    band = bands[0]
    columns = band.shape[1]
    clipped = np.minimum(np.abs(band), model.ENERGY_CLIP)
    total = sum(clipped[:, model.reflect_indices(np.arange(columns) + offset, columns)] ** 2 for offset in range(-2, 3))
    gain = model.gain_curve(np.abs(band), registers.curve_point[0], registers.curve_value[0], registers.curve_slope[0])
    bucket = means[0] >> 9

    levels = {}
    for entry in np.unique(bucket):
        visible = (bucket == entry) & (gain >= 4)
        if visible.any():
            residue = np.where(visible, total % 2048, -1)
            index = np.unravel_index(np.argmax(residue), residue.shape)
            levels[model.NOISE_TABLE + 4 * int(entry)] = int(total[index] >> 11) + 1
    return [(address, levels.get(address, data)) for address, data in writes]


def register_set_high(seed, width, height):
    # Breakpoints at quantiles of each band's own magnitudes, so that the top
    # segments are reached even in band 5, with values that climb past 1024.
    _, means, bands = model.decompose(pattern(seed, width, height))
    curves = []
    for band in bands:
        magnitude = np.abs(band).ravel()
        points = np.quantile(magnitude, np.arange(model.SEGMENTS) / model.SEGMENTS, method="lower").astype(np.int64)
        points[0] = 0
        values = 256 + 240 * np.arange(model.SEGMENTS, dtype=np.int64)
        slopes = np.full(model.SEGMENTS, 24, dtype=np.int64)
        curves.append((points, values, slopes))

    # Each noise level sits just above the band 1 energy of a sample near the
    # middle of its mean bucket and has bit 6 set, so that a level 64 lower
    # lets that sample through. Band 1 takes the table unshifted.
    shifts = (0, 0, 2, 4, 6, 7)
    registers = model.Registers()
    register_writes(noise_writes([0] * model.NOISE_ENTRIES, shifts) + curve_writes(curves), registers)
    energy = model.band_energy(bands[1])
    gain = model.gain_curve(np.abs(bands[1]), registers.curve_point[1], registers.curve_value[1], registers.curve_slope[1])
    bucket = means[1] >> 9
    table = [64 + 128 * entry for entry in range(model.NOISE_ENTRIES)]
    for entry in np.unique(bucket):
        energies = np.sort(energy[(bucket == entry) & (gain >= 4)])
        for level in energies[len(energies) // 2:] + 1:
            if level & 64:
                table[entry] = int(level)
                break
    return [(model.LINE_LENGTH, width)] + noise_writes(table, shifts) + curve_writes(curves)


def check_high_bits(name, writes, seed, width, height):
    # Every noise entry that band 1 reaches must decide a band 1 sample
    # through its bit 6, and the value of band 5's top segment must decide
    # an output sample through its bit 10.
    registers = model.Registers()
    register_writes(writes, registers)
    gaussians, means, bands = model.decompose(pattern(seed, width, height))
    mapped = [model.map_band(bands[k], means[k], k, registers)[0] for k in range(model.MAPPED_BANDS)]
    for entry in np.unique(means[1] >> 9):
        changed = registers.copy()
        changed.noise_table[entry] &= ~64
        if registers.noise_table[entry] & 64 == 0 or (model.map_band(bands[1], means[1], 1, changed)[0] == mapped[1]).all():
            raise SystemExit(f"{name}: bit 6 of NOISE_TABLE[{entry}] decides no band 1 sample")
    top = model.SEGMENTS - 1
    changed = registers.copy()
    changed.curve_value[5, top] &= ~1024
    band5 = model.map_band(bands[5], means[5], 5, changed)[0]
    output = model.collapse(gaussians[-1], mapped[:5] + [band5])
    if registers.curve_value[5, top] & 1024 == 0 or (output == model.collapse(gaussians[-1], mapped)).all():
        raise SystemExit(f"{name}: bit 10 of band 5's value {top} decides no output sample")


def register_writes(writes, registers):
    for address, data in writes:
        registers.write(address, data)


# MALFORMED STREAM

def concatenate(parts):
    return model.Beats(*(np.concatenate([getattr(part, name) for part in parts]) for name in ("data", "last", "user")))


def beats_of_lines(lines):
    data, last, user = [], [], []
    for line in lines:
        for b, word in enumerate(line):
            data.append(word)
            last.append(1 if b == len(line) - 1 else 0)
            user.append(0)
    user[0] = 1
    return model.Beats(np.array(data, dtype=np.uint64), np.array(last, dtype=np.uint8), np.array(user, dtype=np.uint8))


def pattern_lines(seed, width, height):
    beats = pattern_beats(seed, width, height)
    return [list(map(int, row)) for row in beats.data.reshape(height, width // 2)]


def stray_beats(count, seed):
    words = pattern_beats(seed, 64, 1).data[:count]
    last = np.zeros(count, dtype=np.uint8)
    user = np.zeros(count, dtype=np.uint8)
    last[-1] = 1
    user[-1] = 2
    return model.Beats(words, last, user)


def saturating_beats(bright):
    # Full-contrast dots and disks on a background at one end of the range, so
    # that the boosted detail overshoots and reaches every clamp of the collapse.
    y, x = np.mgrid[0:64, 0:64]
    dots = ((7 * x + 3 * y) % 19 < 3) & ((5 * x + 11 * y) % 23 < 4)
    disks = ((x - 20) ** 2 + (y - 24) ** 2 <= 36) | ((x - 44) ** 2 + (y - 40) ** 2 <= 81)
    detail = 3000 * dots + 3000 * disks
    return model.pack_pixels(16383 - detail if bright else detail)


def malformed_stream():
    parts = [stray_beats(3, 30)]

    # short lines, long lines and a frame end without tlast
    # They share one frame, because each frame costs 252 end-of-frame passes
    # and every rule still meets a clean frame after it.
    lines = pattern_lines(10, 64, 64)
    lines[5] = lines[5][:1]
    lines[7] = lines[7] + lines[8][:8]
    lines[30] = lines[30][:20]
    lines[50] = lines[50] + lines[51][:1]
    lines[63] = lines[63][:20]
    frame = beats_of_lines(lines)
    frame.last[-1] = 0
    frame.user[-1] = 2
    parts += [frame, stray_beats(2, 31), saturating_beats(True)]

    # frame start inside a frame
    lines = pattern_lines(16, 64, 71)
    lines[70] = lines[70][:12]  # the next frame's start ends this line
    frame = beats_of_lines(lines)
    frame.last[-1] = 0
    parts += [frame, saturating_beats(False)]

    # 1024 lines without a frame end
    # Four-beat lines keep this frame small on the input side.
    lines = [line[:4] for line in pattern_lines(18, 64, 1027)]
    frame = beats_of_lines(lines)
    frame.user[-1] = 2
    parts += [frame, pattern_beats(19, 64, 64)]
    return concatenate(parts)


# FILES

def write_words(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def pixel_words(beats):
    return [user << 33 | last << 32 | data
            for data, last, user in zip(beats.data.tolist(), beats.last.tolist(), beats.user.tolist())]


def band_words(beats, band):
    return [band << 66 | user << 65 | last << 64 | data
            for data, last, user in zip(beats.data.tolist(), beats.last.tolist(), beats.user.tolist())]


# CASES

def run(segments):
    registers = model.Registers()
    stream = model.PixelInput(registers)
    for writes, beats in segments:
        register_writes(writes, registers)
        stream.feed((beats.data, beats.last, beats.user))

    outputs = []
    bands = [[] for _ in range(model.STORED_BANDS)]
    quarters = np.zeros(5, dtype=np.int64)
    for index, frame in enumerate(stream.frames):
        result = model.process_frame(frame.samples, frame.registers)
        outputs.append(model.pack_pixels(result.output))
        for k in range(model.STORED_BANDS):
            bands[k].append(model.pack_band(result.mapped[k], model.frame_epoch(index)))
        for band_quarters in result.quarters:
            quarters += np.bincount(band_quarters.ravel(), minlength=5)
    return stream.frames, concatenate(outputs), [concatenate(band) for band in bands], quarters


def write_case(name, segments, formula=False, every_quarter=False):
    directory = CASES / name
    directory.mkdir(exist_ok=True)
    for stale in directory.glob("*.hex"):
        stale.unlink()
    frames, output, bands, quarters = run(segments)

    if every_quarter and not quarters.all():
        raise SystemExit(f"{name}: coring quarters {quarters.tolist()} miss a value")

    for number, (writes, beats) in enumerate(segments):
        suffix = "" if number == 0 else str(number + 1)
        write_words(directory / f"registers{suffix}.hex", [address << 32 | data for address, data in writes], 11)

    # The testbench forms the input of a formula case itself.
    if not formula:
        write_words(directory / "input.hex", pixel_words(concatenate([beats for _, beats in segments])), 9)
    write_words(directory / "output.hex", pixel_words(output), 9)
    words = []
    for k, band in enumerate(bands):
        words += band_words(band, k)
    write_words(directory / "band.hex", words, 18)

    size = sum(path.stat().st_size for path in directory.glob("*.hex"))
    shapes = ", ".join(f"{frame.samples.shape[1]}x{frame.samples.shape[0]}" for frame in frames)
    print(f"{name:10s} {shapes}  {size // 1024} KiB")


def formula_case(name, width, height, seed, writes, every_quarter=False):
    write_case(name, [(writes, pattern_beats(seed, width, height))], formula=True, every_quarter=every_quarter)


# MID-FRAME CONFIGURATION WRITE

# The testbench holds back input line SWITCH_PASS + 1 until the band maps
# have finished every row of pass SWITCH_PASS, writes the second register
# set, and lets the frame go on. Rows made in later passes use the new set.
SWITCH_PASS = 205


def band_pass(k, rows):
    return 2 ** k * (rows + 4) + 2 ** (k + 1) - 2


def switch_writes():
    # A new segment 1 and slope 0 in every band, and the noise level of a
    # mean bucket that every level reaches.
    writes = []
    for band in range(model.MAPPED_BANDS):
        address = model.CURVE + model.CURVE_BAND_STRIDE * band
        writes.append((address + model.CURVE_SEGMENT_STRIDE, (700 + 40 * band) << 16 | (600 + 50 * band)))
        writes.append((address + 4, 180 + 10 * band))
    writes.append((model.NOISE_TABLE + 4 * 16, 2000))
    return writes


def switched_case(name, width, height, seed):
    # Register set A with its noise table left at zero, so that coring passes
    # the coarse bands and the new curves show on both sides of the switch.
    before = model.Registers()
    first = [(address, data) for address, data in register_set_a(width)
             if not model.NOISE_TABLE <= address < model.NOISE_TABLE + 4 * model.NOISE_ENTRIES]
    register_writes(first, before)
    after = before.copy()
    second = switch_writes()
    register_writes(second, after)
    noise_only = before.copy()
    register_writes(second[-1:], noise_only)

    gaussians, means, bands = model.decompose(pattern(seed, width, height))
    mapped = []
    for k in range(model.MAPPED_BANDS):
        old, _ = model.map_band(bands[k], means[k], k, before)
        new, _ = model.map_band(bands[k], means[k], k, after)
        noise, _ = model.map_band(bands[k], means[k], k, noise_only)
        late = band_pass(k, np.arange(bands[k].shape[0])) > SWITCH_PASS
        changed = (old != new).any(axis=1)
        if not (changed & late).any() or not (changed & ~late).any():
            raise SystemExit(f"{name}: band {k} shows the new registers on only one side of pass {SWITCH_PASS}")
        if not (noise != old).any():
            raise SystemExit(f"{name}: the noise write changes no band {k} sample")
        mapped.append(np.where(late[:, None], new, old))
    output = model.collapse(gaussians[-1], mapped)

    directory = CASES / name
    directory.mkdir(exist_ok=True)
    for stale in directory.glob("*.hex"):
        stale.unlink()
    write_words(directory / "registers.hex", [address << 32 | data for address, data in first], 11)
    write_words(directory / "registers2.hex", [address << 32 | data for address, data in second], 11)
    write_words(directory / "output.hex", pixel_words(model.pack_pixels(output)), 9)
    words = []
    for k in range(model.STORED_BANDS):
        words += band_words(model.pack_band(mapped[k], model.frame_epoch(0)), k)
    write_words(directory / "band.hex", words, 18)
    size = sum(path.stat().st_size for path in directory.glob("*.hex"))
    print(f"{name:10s} {width}x{height}, new registers after pass {SWITCH_PASS}  {size // 1024} KiB")


def main():
    write_case("small64", [(register_set_a(64), pattern_beats(2, 64, 64))])
    write_case("small66", [(register_set_b(66), pattern_beats(3, 66, 66))], every_quarter=True)
    write_case("defaults", [([(model.LINE_LENGTH, 66)], pattern_beats(7, 66, 64))])
    write_case("pair", [(register_set_a(64), pattern_beats(8, 64, 64)),
                        ([(model.LINE_LENGTH, 66)], pattern_beats(9, 66, 66))])

    high = register_set_high(22, 66, 66)
    check_high_bits("high66", high, 22, 66, 66)
    write_case("high66", [(high, pattern_beats(22, 66, 66))], every_quarter=True)

    formula_case("workload", 1024, 260, 1, register_set_a(1024))
    formula_case("wide512", 512, 64, 4, register_set_a(512))
    formula_case("wide766", 766, 66, 5, register_set_b(766), every_quarter=True)
    formula_case("tall", 64, 1024, 6, register_set_b(64), every_quarter=True)

    # From pass 222 on, bands come back while levels 0 to 4 still write, so a
    # frame of 320 lines has both streams busy in the same passes.
    formula_case("tall320", 64, 320, 20, register_set_a(64))
    switched_case("switch", 64, 224, 21)

    write_case("malformed", [(register_set_a(64), malformed_stream())])

    # Eight lines leave one row at levels 3 to 6, where every row is mirrored.
    write_case("short", [(register_set_edge(3, 64, 8), pattern_beats(3, 64, 8))])

    (CASES / "GENERATED").write_text("Written by tests/cases/generate.py from model/mce_model.py; do not edit.\n")


if __name__ == "__main__":
    main()
