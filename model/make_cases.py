#!/usr/bin/env python3
# DBS testbench cases

import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import dbs_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
HEADER = "// model/make_cases.py generated this file"

PULSES = model.PULSES
RANGE_BINS = model.RANGE_BINS
SUBPATCH = model.SUBPATCH_SAMPLES
FULL = 32767


def q88(pixels):
    return int(round(pixels * 256))


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def subpatch_beats(samples):
    beats = []
    for p in range(PULSES):
        for r in range(RANGE_BINS):
            beats.append((samples[p][r], int(r == RANGE_BINS - 1), int(p == 0 and r == 0)))
    return beats


def scene(generator, doppler_bins, accel, noise, targets, clutter):
    # Clutter with a Doppler centroid, point targets and noise
    samples = [[0] * RANGE_BINS for _ in range(PULSES)]
    points = [(generator.randrange(RANGE_BINS), generator.uniform(-14, 14), generator.uniform(0.2, 0.6))
              for _ in range(targets)]
    clutter_phase = [generator.uniform(0, 2 * math.pi) for _ in range(RANGE_BINS)]
    for p in range(PULSES):
        drift = 2 * math.pi * (accel * p * (p - 1) / 2) / 65536
        for r in range(RANGE_BINS):
            value = clutter * cmath.exp(1j * (2 * math.pi * doppler_bins * p / PULSES + clutter_phase[r] + drift))
            value *= 0.5 + 0.5 * math.cos(2 * math.pi * r / 23)
            for range_bin, bins, amplitude in points:
                if range_bin == r:
                    value += amplitude * cmath.exp(1j * (2 * math.pi * bins * p / PULSES + drift))
            value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
            samples[p][r] = word(clamp16(value.real * 32768), clamp16(value.imag * 32768))
    return samples


def random_samples(generator, scale):
    return [[word(clamp16(generator.gauss(0, scale)), clamp16(generator.gauss(0, scale)))
             for _ in range(RANGE_BINS)] for _ in range(PULSES)]


def full_scale_signs(generator):
    values = (-32768, FULL)
    return [[word(generator.choice(values), generator.choice(values)) for _ in range(RANGE_BINS)]
            for _ in range(PULSES)]


def config(**fields):
    settings = dict(enable=1, lock_en=0, range_walk=0, accel=0, doppler_init=0, loop_gain=0,
                    range_start=0, range_step=0, angle_center=0, angle_step=0, tile_x0=0, tile_y0=0,
                    tile_subpatches=1)
    settings.update(fields)
    return model.Config(**settings)


def place(k, bin, cfg):
    return [(bank, addr) for bank, addr, _, _ in model.scan_convert(k, bin, 0, cfg)]


def repeat_distances(cfg):
    # Distances in cells between deposits to one pixel, per bank
    found = [set(), set()]
    last = {}
    index = 0
    for k in range(RANGE_BINS):
        for t in range(32):
            for bank, addr in place(k, model.BITREV5[t], cfg):
                key = (bank, addr)
                if key in last:
                    found[bank].add(index - last[key])
                last[key] = index
            index += 1
    return found


def kept_fraction(cfg):
    kept = 0
    for k in range(RANGE_BINS):
        for bin in range(32):
            kept += len(place(k, bin, cfg))
    return kept / (2 * RANGE_BINS * 32)


class Case:
    def __init__(self, name):
        self.name = name
        self.beats = []
        self.schedule = []

    def add_subpatch(self, samples):
        self.beats.extend((data, last, user, 0) for data, last, user in subpatch_beats(samples))

    def add_beats(self, beats):
        self.beats.extend((data, last, user, 0) for data, last, user in beats)

    def set_config(self, cfg, subpatch, beat):
        # A write inside the fill of a subpatch applies to that subpatch
        self.schedule.append((beat, subpatch, cfg))

    def lookup(self, index):
        chosen = self.schedule[0][2]
        for _, subpatch, cfg in self.schedule:
            if subpatch <= index:
                chosen = cfg
        return chosen

    def register_writes(self):
        writes = []
        previous = None
        for beat, _, cfg in self.schedule:
            for offset, data in cfg.writes():
                if previous is None or dict(previous.writes())[offset] != data:
                    writes.append((beat, offset, data))
            previous = cfg
        return writes

    def run(self):
        # Feed the model beat by beat to mark the framing errors
        block = model.Block()
        marked = []
        for data, last, user, _ in self.beats:
            errors = block.frame_errors
            block.run([(data, last, user)], self.lookup)
            marked.append((data, last, user, int(block.frame_errors != errors)))
        self.beats = marked
        return block

    def write(self, block, distances=0):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        expected = [beat for tile in block.tiles for beat in tile]
        writes = self.register_writes()
        counts = [len(self.beats), len(writes), len(expected), block.subpatch_count, block.tile_count,
                  block.frame_errors, block.doppler_est[-1] if block.doppler_est else 0, distances]

        lines = [f"{(error << 34) | (user << 33) | (last << 32) | data:09x}"
                 for data, last, user, error in self.beats]
        self._save(folder / "input.hex", "{error, tuser, tlast, tdata} per beat", lines)
        lines = [f"{(last << 64) | data:017x}" for data, last in expected]
        self._save(folder / "expect.hex", "{tlast, tdata} per map beat", lines)
        lines = [f"{beat:06x}{offset:02x}{data:08x}" for beat, offset, data in writes]
        self._save(folder / "config.hex", "{input beat, offset, data} per register write", lines)
        lines = [f"{value & 0xFFFFFFFF:08x}" for value in counts]
        self._save(folder / "counts.hex", "beats, writes, map beats, subpatches, tiles, framing errors, "
                   "DOPPLER_EST, repeat distances", lines)
        print(f"make_cases: {self.name}: {len(self.beats)} beats, {len(writes)} writes, "
              f"{len(block.tiles)} tiles, {block.subpatch_count} subpatches, {block.frame_errors} framing errors, "
              f"DOPPLER_EST {counts[6]:04x}", flush=True)

    @staticmethod
    def _save(path, fields, lines):
        path.write_text("\n".join([HEADER, f"// {fields}"] + lines) + "\n")


def map_geometry(center_angle, angle_step, range_start, range_step, x0, y0):
    return dict(angle_center=center_angle & 0xFFFF, angle_step=angle_step & 0xFFFF,
                range_start=q88(range_start), range_step=range_step,
                tile_x0=q88(x0) & 0x3FFFF, tile_y0=q88(y0) & 0x3FFFF)


def make_workload():
    # Ten subpatches, two per tile, loop on, new geometry from subpatch 6
    generator = random.Random(11)
    case = Case("workload")
    first = config(lock_en=1, loop_gain=2, doppler_init=0x1000, accel=37, range_walk=-3 & 0x7F,
                   tile_subpatches=2, **map_geometry(0x1000, 0x80, 20, 0x70, 0, 18))
    second = config(lock_en=1, loop_gain=2, doppler_init=0x1000, accel=37, range_walk=5,
                    tile_subpatches=2, **map_geometry(0x1200, 0x90, 20, 0x70, 1, 17))
    case.set_config(first, 0, 0)
    case.set_config(second, 6, 6 * SUBPATCH + 1024)
    for _ in range(10):
        case.add_subpatch(scene(generator, doppler_bins=3.4, accel=37, noise=0.03, targets=6, clutter=0.25))
    print(f"make_cases: workload keeps {kept_fraction(first):.2f} and {kept_fraction(second):.2f} of the deposits")
    case.write(case.run())


def make_tiles():
    # Four subpatches, one per tile, negative x
    generator = random.Random(12)
    case = Case("tiles")
    cfg = config(lock_en=1, loop_gain=1, doppler_init=0xF400, accel=0xFFEC, range_walk=2,
                 tile_subpatches=1, **map_geometry(0xF000, 0xA0, 18, 0x68, -28, 12))
    case.set_config(cfg, 0, 0)
    for _ in range(4):
        case.add_subpatch(scene(generator, doppler_bins=-2.2, accel=-20, noise=0.05, targets=8, clutter=0.3))
    print(f"make_cases: tiles keeps {kept_fraction(cfg):.2f} of the deposits")
    case.write(case.run())


def make_one_pixel():
    # Every cell lands on one pixel per bank, then saturates bank 1
    generator = random.Random(13)
    case = Case("one_pixel")
    x = (4096 * model.cos_sin(0x2000)[1] + 2048) >> 12
    y = (4096 * model.cos_sin(0x2000)[0] + 2048) >> 12
    exact = config(range_start=0x1000, angle_center=0x2000, tile_subpatches=1,
                   tile_x0=(x - (10 * 256 + 128)) & 0x3FFFF, tile_y0=(y - 20 * 256) & 0x3FFFF)
    saturate = config(range_start=0x1000, angle_center=0x2000, tile_subpatches=3,
                      tile_x0=(x - (13 * 256 + 4)) & 0x3FFFF, tile_y0=(y - 7 * 256) & 0x3FFFF)
    case.set_config(exact, 0, 0)
    case.set_config(saturate, 1, SUBPATCH + 1024)
    case.add_subpatch(random_samples(generator, 6000))
    for _ in range(3):
        case.add_subpatch(full_scale_signs(generator))
    block = case.run()
    for deposits in block.deposits:
        pixels = sorted({(bank, addr) for bank, addr, _, _ in deposits})
        print(f"make_cases: one_pixel subpatch deposits {len(deposits)} to pixels {pixels}")
    for number, tile in enumerate(block.tiles):
        used = [(b, data) for b, (data, _) in enumerate(tile) if data]
        print(f"make_cases: one_pixel tile {number} beats {[(b, f'{d:016x}') for b, d in used]}")
    case.write(block)


def find_distances():
    # Search a small ring of pixels that repeats at distances 1 to 5 in both banks
    chosen = None
    for range_start in (0.7, 1.0, 1.3, 1.6, 2.0, 3.0):
        for angle_step in (0x300, 0x555, 0x800, 0x999, 0xAAA):
            cfg = config(tile_subpatches=1, **map_geometry(0, angle_step, range_start, 3, -16.3, -16))
            if kept_fraction(cfg) < 1.0:
                continue
            found = repeat_distances(cfg)
            if not all(d in found[0] and d in found[1] for d in range(1, 6)):
                continue
            pixels = len({(bank, addr) for k in range(RANGE_BINS) for bin in range(32)
                          for bank, addr in place(k, bin, cfg)})
            if chosen is None or pixels > chosen[2]:
                chosen = (cfg, found, pixels)
    if chosen is None:
        raise SystemExit("make_cases: no geometry repeats at distances 1 to 5")
    return chosen


def make_distances():
    generator = random.Random(14)
    case = Case("distances")
    cfg, found, pixels = find_distances()
    mask = 0
    for d in range(1, 16):
        if d in found[0] and d in found[1]:
            mask |= 1 << d
    print(f"make_cases: distances uses ANGLE_STEP {cfg.angle_step:04x} RANGE_START {cfg.range_start:04x} "
          f"over {pixels} pixels")
    for bank in (0, 1):
        print(f"make_cases: distances bank {bank} repeats at {sorted(d for d in found[bank] if d < 16)}")
    case.set_config(cfg, 0, 0)
    case.add_subpatch(random_samples(generator, 3000))
    case.add_subpatch(random_samples(generator, 9000))
    case.write(case.run(), distances=mask)


def make_full_scale():
    # -1.0 on I and Q rotated by multiples of pi/4, then alternating full scale
    generator = random.Random(15)
    case = Case("full_scale")
    geometry = map_geometry(0x0800, 0x60, 10, 0x50, -2, 8)
    case.set_config(config(doppler_init=0x2000, **geometry), 0, 0)
    case.set_config(config(doppler_init=0x8000, **geometry), 1, SUBPATCH + 1024)
    case.set_config(config(doppler_init=0x6000, accel=0x0100, range_walk=9, **geometry), 2, 2 * SUBPATCH + 1024)
    minus = word(-32768, -32768)
    case.add_subpatch([[minus] * RANGE_BINS for _ in range(PULSES)])
    case.add_subpatch([[word(FULL, FULL) if (p + r) % 2 else minus for r in range(RANGE_BINS)]
                       for p in range(PULSES)])
    mixed = []
    signs = full_scale_signs(generator)
    for p in range(PULSES):
        row = []
        for r in range(RANGE_BINS):
            kind = r % 4
            if kind == 0:
                row.append(minus)
            elif kind == 1:
                row.append(word(FULL, FULL) if p % 2 else minus)
            elif kind == 2:
                row.append(word(-32768, FULL) if p % 2 else word(FULL, -32768))
            else:
                row.append(signs[p][r])
        mixed.append(row)
    case.add_subpatch(mixed)
    block = case.run()
    peak = max(max(mag for _, _, mag in cells) for cells in block.cells)
    print(f"make_cases: full_scale largest magnitude {peak}")
    case.write(block)


def junk(generator, count):
    return [(generator.getrandbits(32), int(generator.random() < 0.1), 0) for _ in range(count)]


def make_framing():
    # Each kind of framing error, with hunting in between
    generator = random.Random(16)
    case = Case("framing")
    cfg = config(lock_en=1, loop_gain=3, doppler_init=0x0200, tile_subpatches=1,
                 **map_geometry(0x0400, 0x70, 12, 0x60, -4, 8))
    case.set_config(cfg, 0, 0)

    # Junk while hunting, then a good subpatch
    case.add_beats(junk(generator, 37))
    case.add_subpatch(scene(generator, doppler_bins=1.5, accel=0, noise=0.05, targets=5, clutter=0.3))

    # A start flag inside a subpatch restarts it
    beats = subpatch_beats(scene(generator, doppler_bins=1.5, accel=0, noise=0.05, targets=5, clutter=0.3))
    case.add_beats(beats[:300])
    case.add_subpatch(scene(generator, doppler_bins=1.2, accel=0, noise=0.05, targets=5, clutter=0.3))

    # An early last flag, then junk
    beats = subpatch_beats(random_samples(generator, 4000))
    data, _, user = beats[3 * 64 + 40]
    case.add_beats(beats[:3 * 64 + 40] + [(data, 1, user)])
    case.add_beats(junk(generator, 300))

    # A missing last flag, then junk
    beats = subpatch_beats(random_samples(generator, 4000))
    data, _, user = beats[2 * 64 + 63]
    case.add_beats(beats[:2 * 64 + 63] + [(data, 0, user)])
    case.add_beats(junk(generator, 300))

    # A start flag with a last flag, then junk
    case.add_beats([(0x12345678, 1, 1)])
    case.add_beats(junk(generator, 300))

    # A start flag on a pulse boundary restarts the subpatch
    beats = subpatch_beats(random_samples(generator, 4000))
    case.add_beats(beats[:3 * 64])
    case.add_subpatch(scene(generator, doppler_bins=0.8, accel=0, noise=0.05, targets=5, clutter=0.3))
    case.write(case.run())


def alternating(amplitude):
    # A tone at Doppler bin 16 alone, in every range bin
    return [[word(amplitude if p % 2 == 0 else -amplitude, -amplitude if p % 2 == 0 else amplitude)
             for _ in range(RANGE_BINS)] for p in range(PULSES)]


def make_corners():
    # Range walk and range limits, the centroid clamp, tile length 0 and the loop switched off
    generator = random.Random(17)
    case = Case("corners")
    near = map_geometry(0x5000, 0x60, 10, 0x50, -2, -30)
    x = (65535 * model.cos_sin(0x2000)[1] + 2048) >> 12
    y = (65535 * model.cos_sin(0x2000)[0] + 2048) >> 12
    far = dict(range_start=0xFF00, range_step=0xFFF, angle_center=0x2000, angle_step=0x30,
               tile_x0=(x - 16 * 256) & 0x3FFFF, tile_y0=(y - 16 * 256) & 0x3FFFF)

    # Read nothing, then only the last stored range bin
    case.set_config(config(lock_en=1, loop_gain=3, range_walk=-64 & 0x7F, tile_subpatches=0, **near), 0, 0)
    case.set_config(config(lock_en=1, loop_gain=3, range_walk=63, tile_subpatches=0, **near), 1, SUBPATCH + 1024)
    case.add_subpatch(random_samples(generator, 8000))
    case.add_subpatch(alternating(20000))

    # Saturate the range, with a tile length taken from its first subpatch
    case.set_config(config(lock_en=1, loop_gain=3, tile_subpatches=2, **far), 2, 2 * SUBPATCH + 1024)
    case.set_config(config(lock_en=0, loop_gain=3, doppler_init=0x0345, tile_subpatches=5, **far),
                    3, 3 * SUBPATCH + 1024)
    case.set_config(config(lock_en=1, loop_gain=0, doppler_init=0x0345, tile_subpatches=1, **far),
                    4, 4 * SUBPATCH + 1024)
    for _ in range(4):
        case.add_subpatch(scene(generator, doppler_bins=-5.3, accel=0, noise=0.05, targets=6, clutter=0.3))

    # Open a tile of 255 subpatches, which must not drain
    case.set_config(config(lock_en=1, loop_gain=0, doppler_init=0x0345, tile_subpatches=255, **far),
                    6, 6 * SUBPATCH + 1024)
    case.add_subpatch(scene(generator, doppler_bins=-5.3, accel=0, noise=0.05, targets=6, clutter=0.3))
    block = case.run()
    print(f"make_cases: corners centroids {block.centroids}, offsets {[f'{f:04x}' for f in block.doppler_est]}")
    case.write(block)


def make_bist():
    # Thirteen subpatches around the memory tests of the traffic, two after the sweep over every macro
    # The scenes are weak, so that a small error in one power moves the centroid.
    generator = random.Random(18)
    case = Case("bist")
    cfg = config(lock_en=1, loop_gain=2, doppler_init=0x0C00, accel=0x0011, range_walk=3,
                 tile_subpatches=1, **map_geometry(0xA000, 0x90, 16, 0x60, -34, -33))
    case.set_config(cfg, 0, 0)
    for _ in range(15):
        case.add_subpatch(scene(generator, doppler_bins=2.7, accel=17, noise=0.004, targets=0, clutter=0.03))
    print(f"make_cases: bist keeps {kept_fraction(cfg):.2f} of the deposits")
    case.write(case.run())

def main():
    makers = {"workload": make_workload, "tiles": make_tiles, "one_pixel": make_one_pixel,
              "distances": make_distances, "full_scale": make_full_scale, "framing": make_framing,
              "corners": make_corners, "bist": make_bist}
    chosen = sys.argv[1:] or list(makers)
    for name in chosen:
        makers[name]()
    total = sum(path.stat().st_size for path in CASES.rglob("*.hex"))
    print(f"make_cases: tests/cases holds {total / 1e6:.2f} MB", flush=True)


if __name__ == "__main__":
    main()
