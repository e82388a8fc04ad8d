#!/usr/bin/env python3
# DBS model self-check

import cmath
import math
import pathlib
import random
import sys
import time

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import dbs_model as model

WIDE_MIN = -(1 << 16)
WIDE_MAX = (1 << 16) - 1
FFT_TOLERANCE = 3.0

results = {"passed": 0, "failed": 0}


def report(name, ok, detail=""):
    key = "passed" if ok else "failed"
    results[key] += 1
    print(f"check_model: {'PASS' if ok else 'FAIL'} {name} {detail}".rstrip(), flush=True)


def word(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def signed16(value):
    return model._signed(value, 16)


def random_frame(generator, scale):
    frame = []
    for _ in range(32):
        radius = generator.uniform(0, scale)
        angle = generator.uniform(0, 2 * math.pi)
        frame.append((round(radius * math.cos(angle)), round(radius * math.sin(angle))))
    return frame


def fft_error(transform, frame):
    output = transform(frame)
    expected = numpy.fft.fft(numpy.array([complex(re, im) for re, im in frame])) / 32
    worst = 0.0
    for t, (re, im) in enumerate(output):
        target = expected[model.BITREV5[t]]
        worst = max(worst, abs(re - target.real), abs(im - target.imag))
    return worst


def fft_check(transform, frames):
    worst = max(fft_error(transform, frame) for frame in frames)
    return worst <= FFT_TOLERANCE, worst


def in_wide_range(values):
    return all(WIDE_MIN <= re <= WIDE_MAX and WIDE_MIN <= im <= WIDE_MAX for re, im in values)


def check_tables():
    quarter = [
        4095, 4095, 4091, 4085, 4076, 4065, 4052, 4036, 4017, 3996, 3973, 3948, 3920, 3889,
        3857, 3822, 3784, 3745, 3703, 3659, 3612, 3564, 3513, 3461, 3406, 3349, 3290, 3229,
        3166, 3102, 3035, 2967, 2896, 2824, 2751, 2675, 2598, 2520, 2440, 2359, 2276, 2191,
        2106, 2019, 1931, 1842, 1751, 1660, 1567, 1474, 1380, 1285, 1189, 1092, 995, 897, 799,
        700, 601, 501, 401, 301, 201, 101, 0,
    ]
    report("quarter-wave table", model.QUARTER == quarter)

    # Extend the listed twiddles by symmetry
    cosine = [16384, 16069, 15137, 13623, 11585, 9102, 6270, 3196, 0]
    sine = [0, 3196, 6270, 9102, 11585, 13623, 15137, 16069, 16384]
    cos_full = [0] * 32
    sin_full = [0] * 32
    for e in range(9):
        cos_full[e] = cosine[e]
        sin_full[e] = sine[e]
        cos_full[16 - e] = -cosine[e]
        sin_full[16 - e] = sine[e]
    for e in range(16):
        cos_full[e + 16] = -cos_full[e]
        sin_full[e + 16] = -sin_full[e]
    report("twiddle tables", model.TWIDDLE_COS == cos_full and model.TWIDDLE_SIN == sin_full)

    taper = [1, 6, 15, 29, 47, 68, 91, 115, 141, 165, 188, 209, 227, 241, 250, 255]
    report("taper table", model.TAPER == taper + taper[::-1])


def check_fft(generator):
    frames = [random_frame(generator, 46341) for _ in range(150)]
    frames += [random_frame(generator, 3000) for _ in range(50)]
    ok, worst = fft_check(model.fft32, frames)
    report("fft32 against numpy", ok, f"(worst {worst:.2f} LSB, limit {FFT_TOLERANCE})")

    # Break one twiddle and expect the same check to fail
    broken_sin = list(model.TWIDDLE_SIN)
    broken_sin[5] = -broken_sin[5]
    broken = lambda frame: model._fft32(frame, model.TWIDDLE_COS, broken_sin)
    ok, worst = fft_check(broken, frames[:20])
    report("fft32 with a wrong twiddle is caught", not ok, f"(worst {worst:.2f} LSB)")


def check_compensation(generator):
    worst_exact = 0.0
    worst_true = 0.0
    for _ in range(300):
        samples = [word(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768)) for _ in range(32)]
        F = generator.randrange(65536)
        A = generator.randrange(-32768, 32768)
        output = model.compensate(samples, F, A)
        for p, (sample, (re, im)) in enumerate(zip(samples, output)):
            x = complex(signed16(sample), signed16(sample >> 16))
            phase = (p * F + A * p * (p - 1) // 2) % 65536
            index = ((phase + 128) >> 8) % 256
            exact = x * cmath.exp(-2j * math.pi * index / 256)
            true = x * cmath.exp(-2j * math.pi * phase / 65536)
            worst_exact = max(worst_exact, abs(complex(re, im) - exact))
            worst_true = max(worst_true, abs(complex(re, im) - true))

    # Allow coefficient rounding at the table angle, and the 8-bit angle step as well
    exact_limit = 2 * 32768 / 4096 + 1
    true_limit = 46341 * math.pi / 256 + exact_limit
    report("compensation against rotation at the table angle", worst_exact <= exact_limit, f"(worst {worst_exact:.1f}, limit {exact_limit:.1f})")
    report("compensation against rotation at the true phase", worst_true <= true_limit, f"(worst {worst_true:.1f}, limit {true_limit:.1f})")


def check_full_scale():
    phases = {"0": 0x0000, "pi/4": 0x2000, "3pi/4": 0x6000, "pi": 0x8000}
    samples = {"I": word(-32768, 0), "Q": word(0, -32768), "I and Q": word(-32768, -32768)}

    # Rotate each full-scale sample at each phase
    for phase_name, phase in phases.items():
        for sample_name, sample in samples.items():
            re, im = model.rotate(sample, phase)
            x = complex(signed16(sample), signed16(sample >> 16))
            expected = x * cmath.exp(-2j * math.pi * phase / 65536)
            error = abs(complex(re, im) - expected)
            ok = in_wide_range([(re, im)]) and error <= 17
            report(f"full scale 0x8000 on {sample_name} at {phase_name}", ok, f"-> ({re}, {im}), error {error:.1f}")

    # Drive constant and alternating full-scale frames through the chain
    patterns = {
        "constant": [word(-32768, -32768)] * 32,
        "alternating": [word(-32768, -32768) if p % 2 == 0 else word(32767, 32767) for p in range(32)],
        "alternating I": [word(-32768, 0) if p % 2 == 0 else word(32767, 0) for p in range(32)],
    }
    for pattern_name, frame in patterns.items():
        for phase_name, phase in phases.items():
            compensated = model.compensate(frame, phase, 0)
            spectrum = model.fft32(compensated)
            magnitudes = [model.detect(re, im) for re, im in spectrum]
            fft_ok = fft_error(model.fft32, compensated) <= FFT_TOLERANCE
            ok = in_wide_range(compensated) and in_wide_range(spectrum) and fft_ok and max(magnitudes) < (1 << 18)
            peak = max(magnitudes)
            report(f"full scale {pattern_name} frame, step {phase_name}", ok, f"(peak magnitude {peak})")


def check_detection(generator):
    worst = 0.0
    for _ in range(20000):
        re = generator.randrange(-65536, 65536)
        im = generator.randrange(-65536, 65536)
        larger = max(abs(re), abs(im))
        smaller = min(abs(re), abs(im))
        worst = max(worst, abs(model.detect(re, im) - (larger + 0.375 * smaller)))
    top = model.detect(-65536, -65536)
    ok = worst <= 0.5 and top < (1 << 18)
    report("detection against max + 3/8 min", ok, f"(worst {worst:.3f}, largest {top})")


def check_scan_conversion(generator):
    misses = 0
    placed = 0
    for _ in range(3000):
        config = model.Config(
            range_start=generator.randrange(65536),
            range_step=generator.randrange(4096),
            angle_center=generator.randrange(65536),
            angle_step=generator.randrange(-32768, 32768),
        )
        k = generator.randrange(64)
        frequency = generator.randrange(32)
        mag = generator.randrange(1 << 17)

        # Place the cell in floating point at the table angle
        d = model.doppler_bin(frequency)
        rng = min(config.range_start + k * config.range_step, 65535)
        index = ((((config.angle_center + d * config.angle_step) & 0xFFFF) + 128) >> 8) & 255
        x = rng * math.sin(2 * math.pi * index / 256)
        y = rng * math.cos(2 * math.pi * index / 256)

        # Put the tile near the cell
        config.tile_x0 = math.floor(x) - generator.randrange(-600, 8800)
        config.tile_y0 = math.floor(y) - generator.randrange(-600, 8800)
        x -= config.tile_x0
        y -= config.tile_y0
        row = math.floor(y / 256 + 0.5)
        col = math.floor(x / 256)
        fraction = x / 256 - col
        row_fraction = y / 256 + 0.5 - row

        # Skip cells within 0.08 pixel of a boundary, because the 4095 clamp and the
        # coefficient rounding move a cell by up to 0.07 pixel at full range.
        near_edge = min(fraction, 1 - fraction, row_fraction, 1 - row_fraction) < 0.08
        deposits = model.scan_convert(k, frequency, mag, config)

        # Predict the surviving deposits
        expected = []
        if 0 <= row < 32:
            expected = [column for column in (col, col + 1) if 0 <= column < 32]
        found = [(addr & 15) * 2 + bank for bank, addr, amp, weight in deposits]
        rows = {addr >> 4 for bank, addr, amp, weight in deposits}
        if near_edge:
            continue
        if found != expected or (found and rows != {row}):
            misses += 1
            continue

        # Split the amplitude without loss
        if len(deposits) == 2:
            placed += 1
            total = deposits[0][2] + deposits[1][2]
            amplitude = (mag * model.TAPER[d + 16] + 128) >> 8
            if abs(total - amplitude) > 1:
                misses += 1
    report("scan conversion against floating geometry", misses == 0 and placed > 1000, f"({misses} misses, {placed} cells split in the tile)")

def tone_subpatch(d, amplitude):
    subpatch = []
    for p in range(32):
        value = amplitude * cmath.exp(2j * math.pi * d * p / 32)
        sample = word(round(value.real), round(value.imag))
        subpatch.append([sample] * 64)
    return subpatch


def check_centroid():
    for d in (-15, -7, -1, 0, 2, 5, 11):
        subpatch = tone_subpatch(d, 20000)
        C, cells, deposits = model.process_subpatch(subpatch, model.Config(), 0)
        ok = abs(C - d * 256) <= 4
        report(f"centroid of a tone at bin {d}", ok, f"(C = {C}, expected about {d * 256})")


def subpatch_beats(subpatch):
    beats = []
    for p in range(32):
        for r in range(64):
            beats.append((subpatch[p][r], int(r == 63), int(p == 0 and r == 0)))
    return beats


def check_block():
    generator = random.Random(7)

    # Hunt, then a bad pulse end, then a misplaced start
    tone = tone_subpatch(3, 12000)
    good = subpatch_beats(tone)
    beats = [(1, 0, 0)] * 10
    bad_last = list(good[:300])
    bad_last[200] = (bad_last[200][0], 1, 0)
    beats += bad_last + [(2, 0, 0)] * 5
    beats += good[:700] + good + good
    block = model.Block()
    config = model.Config(lock_en=1, loop_gain=0, doppler_init=100)
    block.run(beats, config)
    ok = block.frame_errors == 2 and block.subpatch_count == 2
    report("framing rules", ok, f"(errors {block.frame_errors}, subpatches {block.subpatch_count})")

    # Step the offset by the whole centroid at gain 0
    step = (100 + 8 * block.centroids[0]) & 0xFFFF
    ok = block.doppler_est == [100, step] and abs(step - 3 * 2048) <= 128 and abs(block.centroids[1]) <= 16
    report("clutter lock at gain 0", ok, f"(F {block.doppler_est}, C {block.centroids})")

    # Stop taking beats once disabled
    block = model.Block()
    configs = lambda index: model.Config(enable=int(index < 1))
    block.run(good + good, configs)
    ok = block.subpatch_count == 1 and block.beats_accepted == 2048
    report("input held while disabled", ok, f"(accepted {block.beats_accepted})")

    # Saturate one pixel and compare the drained tile with the deposits
    noise = [[word(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768)) for _ in range(64)] for _ in range(32)]
    config = model.Config(range_start=0x0880, tile_x0=0, tile_y0=-0x0400, tile_subpatches=5)
    block = model.Block()
    block.run(subpatch_beats(noise) * 5, config)
    amplitude = {}
    weight = {}
    for deposits in block.deposits:
        for bank, addr, amp, wt in deposits:
            amplitude[bank, addr] = amplitude.get((bank, addr), 0) + amp
            weight[bank, addr] = weight.get((bank, addr), 0) + wt
    expected_even = [0] * 512
    expected_odd = [0] * 512
    for (bank, addr), amp in amplitude.items():
        pixel = (min(weight[bank, addr], 255) << 24) | min(amp, (1 << 24) - 1)
        if bank:
            expected_odd[addr] = pixel
        else:
            expected_even[addr] = pixel
    tile = block.tiles[0] if block.tiles else []
    saturated = max(amplitude.values()) > (1 << 24) - 1 and max(weight.values()) > 255
    ok = block.tile_count == 1 and tile == model.tile_beats(expected_even, expected_odd) and saturated
    report("saturating blend and drain order", ok, f"(tiles {block.tile_count}, peak sum {max(amplitude.values())})")

    # Time eight subpatches
    beats = []
    for _ in range(8):
        subpatch = [[generator.getrandbits(32) for _ in range(64)] for _ in range(32)]
        beats += subpatch_beats(subpatch)
    config = model.Config(lock_en=1, loop_gain=2, accel=7, range_start=0x0400, range_step=0x40, angle_step=300, tile_x0=-0x1000, tile_subpatches=4)
    block = model.Block()
    start = time.perf_counter()
    block.run(beats, config)
    seconds = time.perf_counter() - start
    ok = block.subpatch_count == 8 and block.tile_count == 2 and seconds < 10
    report("eight subpatches", ok, f"({seconds:.2f} s)")


def main():
    generator = random.Random(1)
    print("check_model: tables", flush=True)
    check_tables()
    print("check_model: FFT", flush=True)
    check_fft(generator)
    print("check_model: compensation", flush=True)
    check_compensation(generator)
    print("check_model: detection and scan conversion", flush=True)
    check_detection(generator)
    check_scan_conversion(generator)
    print("check_model: full-scale cases", flush=True)
    check_full_scale()
    print("check_model: centroid", flush=True)
    check_centroid()
    print("check_model: block", flush=True)
    check_block()
    print(f"{results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
