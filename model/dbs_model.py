# DBS reference model

from dataclasses import dataclass

try:
    from . import tables
except ImportError:
    import tables

# Constant tables
QUARTER = tables.quarter_wave()
TWIDDLE_COS = tables.twiddle_cos()
TWIDDLE_SIN = tables.twiddle_sin()
TAPER = tables.taper()
BITREV5 = [int(f"{t:05b}"[::-1], 2) for t in range(32)]

# Block sizes
PULSES = 32
RANGE_BINS = 64
SUBPATCH_SAMPLES = PULSES * RANGE_BINS
TILE_WORDS = 512
AMP_MAX = (1 << 24) - 1
WEIGHT_MAX = (1 << 8) - 1


def _signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def _cos_sin(index):
    quadrant = index >> 6
    offset = index & 63
    near = QUARTER[offset]
    far = QUARTER[64 - offset]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return -far, near
    if quadrant == 2:
        return -near, -far
    return far, -near


# Cosine and sine by 8-bit angle index
COS_SIN = [_cos_sin(i) for i in range(256)]


def cos_sin(phase):
    index = ((phase + 128) >> 8) & 255
    return COS_SIN[index]


@dataclass
class Config:
    enable: int = 1
    lock_en: int = 0
    range_walk: int = 0
    accel: int = 0
    doppler_init: int = 0
    loop_gain: int = 0
    range_start: int = 0
    range_step: int = 0
    angle_center: int = 0
    angle_step: int = 0
    tile_x0: int = 0
    tile_y0: int = 0
    tile_subpatches: int = 1

    # Register map of the configuration copy
    FIELDS = (
        (0x10, "range_walk", 7),
        (0x14, "accel", 16),
        (0x18, "doppler_init", 16),
        (0x1C, "loop_gain", 3),
        (0x20, "range_start", 16),
        (0x24, "range_step", 12),
        (0x28, "angle_center", 16),
        (0x2C, "angle_step", 16),
        (0x30, "tile_x0", 18),
        (0x34, "tile_y0", 18),
        (0x38, "tile_subpatches", 8),
    )

    def writes(self):
        result = []
        for offset, name, bits in self.FIELDS:
            result.append((offset, getattr(self, name) & ((1 << bits) - 1)))
        control = (self.enable & 1) | ((self.lock_en & 1) << 1)
        result.append((0x00, control))
        return result


def read_dwell(subpatch, walk):
    walk = _signed(walk, 7)
    zero = [0] * PULSES
    frames = []
    for k in range(RANGE_BINS):
        r = k + walk
        if 0 <= r < RANGE_BINS:
            frames.append([subpatch[p][r] for p in range(PULSES)])
        else:
            frames.append(list(zero))
    return frames


def rotate(word, phase):
    x_re = _signed(word, 16)
    x_im = _signed(word >> 16, 16)
    c, s = cos_sin(phase & 0xFFFF)
    y_re = (x_re * c + x_im * s + 2048) >> 12
    y_im = (x_im * c - x_re * s + 2048) >> 12
    return y_re, y_im


def compensate(frame_words, F, A):
    F &= 0xFFFF
    A &= 0xFFFF
    phase = 0
    step = F
    result = []
    for word in frame_words:
        result.append(rotate(word, phase))
        phase = (phase + step) & 0xFFFF
        step = (step + A) & 0xFFFF
    return result


def _half(a, b):
    return (a + b + 1) >> 1


def _fft32(frame, cos_table, sin_table):
    re = [x[0] for x in frame]
    im = [x[1] for x in frame]
    out = [None] * 32

    for k1 in (0, 1):
        sign1 = 1 - 2 * k1

        # Stage 1, radix 2 over n1
        a_re = [[_half(re[8 * n2 + n3], sign1 * re[16 + 8 * n2 + n3]) for n3 in range(8)] for n2 in (0, 1)]
        a_im = [[_half(im[8 * n2 + n3], sign1 * im[16 + 8 * n2 + n3]) for n3 in range(8)] for n2 in (0, 1)]

        for k2 in (0, 1):
            sign2 = 1 - 2 * k2
            c_re = [0] * 8
            c_im = [0] * 8

            for n3 in range(8):
                # Stage 2, radix 2 over n2 with the -j rotation
                other_re = a_re[1][n3]
                other_im = a_im[1][n3]
                if k1:
                    other_re, other_im = other_im, -other_re
                b_re = _half(a_re[0][n3], sign2 * other_re)
                b_im = _half(a_im[0][n3], sign2 * other_im)

                # Stage 3, first twiddle
                e = n3 * (k1 + 2 * k2)
                c = cos_table[e]
                s = sin_table[e]
                c_re[n3] = (b_re * c + b_im * s + 8192) >> 14
                c_im[n3] = (b_im * c - b_re * s + 8192) >> 14

            for q1 in (0, 1):
                sign3 = 1 - 2 * q1

                # Stage 4, radix 2 over m1
                d_re = [[_half(c_re[2 * m2 + m3], sign3 * c_re[4 + 2 * m2 + m3]) for m3 in (0, 1)] for m2 in (0, 1)]
                d_im = [[_half(c_im[2 * m2 + m3], sign3 * c_im[4 + 2 * m2 + m3]) for m3 in (0, 1)] for m2 in (0, 1)]

                for q2 in (0, 1):
                    sign4 = 1 - 2 * q2
                    f_re = [0, 0]
                    f_im = [0, 0]

                    for m3 in (0, 1):
                        # Stage 5, radix 2 over m2 with the -j rotation
                        other_re = d_re[1][m3]
                        other_im = d_im[1][m3]
                        if q1:
                            other_re, other_im = other_im, -other_re
                        e_re = _half(d_re[0][m3], sign4 * other_re)
                        e_im = _half(d_im[0][m3], sign4 * other_im)

                        # Stage 6, second twiddle
                        e = 4 * m3 * (q1 + 2 * q2)
                        c = cos_table[e]
                        s = sin_table[e]
                        f_re[m3] = (e_re * c + e_im * s + 8192) >> 14
                        f_im[m3] = (e_im * c - e_re * s + 8192) >> 14

                    # Stage 7, radix 2 over m3
                    t = 16 * k1 + 8 * k2 + 4 * q1 + 2 * q2
                    out[t] = (_half(f_re[0], f_re[1]), _half(f_im[0], f_im[1]))
                    out[t + 1] = (_half(f_re[0], -f_re[1]), _half(f_im[0], -f_im[1]))

    return out


def fft32(frame):
    return _fft32(frame, TWIDDLE_COS, TWIDDLE_SIN)


def detect(re, im):
    a = abs(re)
    b = abs(im)
    if a < b:
        a, b = b, a
    return a + ((3 * b + 4) >> 3)


def power(mag):
    return (mag * mag + 32768) >> 16


def doppler_bin(k):
    if k < 16:
        return k
    return k - 32


def power_sums(cells):
    s0 = 0
    s1 = 0
    for k, mag in cells:
        p = power(mag)
        s0 += p
        s1 += doppler_bin(k) * p
    return s0, s1


def centroid_ratio(s0, s1):
    if s0 == 0:
        return 0
    quotient = min(abs(s1) * 256 // s0, 4095)
    if s1 < 0:
        return -quotient
    return quotient


def centroid(cells):
    s0, s1 = power_sums(cells)
    return centroid_ratio(s0, s1)


def loop_update(F, C, cfg, first):
    if first or not (cfg.lock_en & 1):
        return cfg.doppler_init & 0xFFFF
    gain = cfg.loop_gain & 7
    bias = (1 << (gain - 1)) if gain else 0
    delta = (C * 8 + bias) >> gain
    return (F + delta) & 0xFFFF


def scan_convert(k, bin, mag, cfg):
    d = doppler_bin(bin)
    u = d + 16

    # Place the cell
    rng = min((cfg.range_start & 0xFFFF) + k * (cfg.range_step & 0xFFF), 65535)
    th = ((cfg.angle_center & 0xFFFF) + d * _signed(cfg.angle_step, 16)) & 0xFFFF
    c, s = cos_sin(th)
    x = (rng * s + 2048) >> 12
    y = (rng * c + 2048) >> 12

    # Find the tile position
    cx = x - _signed(cfg.tile_x0, 18)
    ry = y - _signed(cfg.tile_y0, 18)
    row = (ry + 128) >> 8
    col = cx >> 8
    f = cx & 255

    # Weight and split
    taper = TAPER[u]
    a = (mag * taper + 128) >> 8
    left = (col, (a * (256 - f) + 128) >> 8, (taper * (256 - f) + 2048) >> 12)
    right = (col + 1, (a * f + 128) >> 8, (taper * f + 2048) >> 12)

    # Drop deposits outside the tile
    result = []
    if not 0 <= row < 32:
        return result
    for column, amp, weight in (left, right):
        if 0 <= column < 32:
            result.append((column & 1, (row << 4) | (column >> 1), amp, weight))
    return result


def tile_beats(pixels_even, pixels_odd):
    beats = []
    for b in range(TILE_WORDS):
        data = ((pixels_odd[b] & 0xFFFFFFFF) << 32) | (pixels_even[b] & 0xFFFFFFFF)
        beats.append((data, int(b == TILE_WORDS - 1)))
    return beats


def process_subpatch(subpatch, cfg, F):
    frames = read_dwell(subpatch, cfg.range_walk)
    cells = []
    deposits = []
    for k in range(RANGE_BINS):
        spectrum = fft32(compensate(frames[k], F, cfg.accel))
        for t in range(32):
            frequency = BITREV5[t]
            re, im = spectrum[t]
            mag = detect(re, im)
            cells.append((k, frequency, mag))
            deposits.extend(scan_convert(k, frequency, mag, cfg))
    C = centroid((frequency, mag) for _, frequency, mag in cells)
    return C, cells, deposits


class Block:
    def __init__(self):
        self.tiles = []
        self.deposits = []
        self.frame_errors = 0
        self.subpatch_count = 0
        self.doppler_est = []
        self.tile_count = 0
        self.beats_accepted = 0
        self.cells = []
        self.centroids = []

        # Input state
        self._hunting = True
        self._samples = []
        self._completed = 0

        # Loop state
        self._doppler = None
        self._centroid = 0

        # Fill tile
        self._fill_tile = 0
        self._fill_subpatches = 0
        self._fill_target = 1
        self._clear_tile()

    def _clear_tile(self):
        self._amp = [[0] * TILE_WORDS, [0] * TILE_WORDS]
        self._weight = [[0] * TILE_WORDS, [0] * TILE_WORDS]

    def _pixel_words(self, bank):
        return [(w << 24) | a for a, w in zip(self._amp[bank], self._weight[bank])]

    def partial_tile(self):
        return tile_beats(self._pixel_words(0), self._pixel_words(1))

    def _framing_error(self):
        self.frame_errors = min(self.frame_errors + 1, 0xFFFF)

    def run(self, beats, configs):
        if callable(configs):
            lookup = configs
        else:
            lookup = lambda index: configs
        self.beats_accepted = 0
        for tdata, tlast, tuser in beats:
            # Hold the input at a subpatch boundary while disabled
            if not self._samples and not (lookup(self._completed).enable & 1):
                break
            self.beats_accepted += 1
            self._accept(tdata & 0xFFFFFFFF, tlast & 1, tuser & 1, lookup)

    def _accept(self, data, last, user, lookup):
        error = False

        # Hunt for the subpatch start
        if self._hunting:
            if not user:
                return
            self._hunting = False
            self._samples = []

        # Restart on a misplaced start
        elif user and self._samples:
            self._framing_error()
            error = True
            self._samples = []

        # Check the pulse end
        r = len(self._samples) & 63
        if last != (r == 63):
            if not error:
                self._framing_error()
            self._samples = []
            self._hunting = True
            return

        self._samples.append(data)
        if len(self._samples) == SUBPATCH_SAMPLES:
            words = self._samples
            self._samples = []
            self._process(words, lookup(self._completed))

    def _process(self, words, cfg):
        subpatch = [words[p * RANGE_BINS:(p + 1) * RANGE_BINS] for p in range(PULSES)]

        # Load the Doppler offset
        first = self._doppler is None
        F = loop_update(self._doppler or 0, self._centroid, cfg, first)
        self._doppler = F
        self.doppler_est.append(F)

        # Run the datapath
        C, cells, deposits = process_subpatch(subpatch, cfg, F)
        self._centroid = C
        self.centroids.append(C)
        self.cells.append(cells)
        self.deposits.append(deposits)
        self.subpatch_count = (self.subpatch_count + 1) & 0xFFFF
        self._completed += 1

        # Take the tile length from its first subpatch
        if self._fill_subpatches == 0:
            self._fill_target = (cfg.tile_subpatches & 0xFF) or 1

        # Blend the deposits
        for bank, addr, amp, weight in deposits:
            amps = self._amp[bank]
            weights = self._weight[bank]
            amps[addr] = min(amps[addr] + amp, AMP_MAX)
            weights[addr] = min(weights[addr] + weight, WEIGHT_MAX)

        # Drain a complete tile
        self._fill_subpatches += 1
        if self._fill_subpatches == self._fill_target:
            self.tiles.append(self.partial_tile())
            self.tile_count = (self.tile_count + 1) & 0xFFFF
            self._fill_tile ^= 1
            self._fill_subpatches = 0
            self._clear_tile()
