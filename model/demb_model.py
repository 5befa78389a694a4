#!/usr/bin/env python3
# ====================================================================
# demb_model.py
# Bit-accurate reference model of the engine
# ====================================================================

import argparse
import math
import sys

import numpy as np

# Frame geometry
FFT_POINTS = 512
OVERLAP = 128
SEGMENT_STEP = FFT_POINTS - OVERLAP
FIRST_KEPT = 128
KEPT_START = 64
SHORT_RECORD = 320
COEF_BINS = 257
COEF_PARTS = 8
NYQUIST_BIN = 256

# Input tags
TAG_SAMPLE = 0x00
TAG_RECORD = 0x01
TAG_CONFIG = 0x02
TAG_DATA = 0x03

# Status beat
STATUS_MARKER = 0x8000
FLAG_CFG_ERROR = 1 << 16
FLAG_CFG_REJECTED = 1 << 17
FLAG_POWER_LOST = 1 << 18
FLAG_MALFORMED = 1 << 19
FLAG_DSP = 1 << 20
FLAG_SET = 1 << 21

# Frame descriptor
DESC_FLUSH = 1 << 12
DESC_FIRST = 1 << 11
DESC_LAST = 1 << 10
DESC_SET_SHIFT = 9


class ModelError(Exception):
    pass


# --------------------------------------------------------------------
# Arithmetic operators
# --------------------------------------------------------------------

def sat16(v):
    return np.clip(v, -32768, 32767)


# Ties to even
def half(v):
    return sat16((v + ((v >> 1) & 1)) >> 1)


def neg16(v):
    return sat16(-v)


def rnd14(v):
    return (v + 8192) >> 14


# Ties to even
def rnd14e(v):
    return (v + 8191 + ((v >> 14) & 1)) >> 14


# Ties to even where dither is 0 and to odd where it is 1
def halfd(v, dither):
    return sat16((v + (((v >> 1) & 1) ^ dither)) >> 1)


# Dither sequence, x^9 + x^5 + 1, by frame position
def dither_sequence():
    state = 0x015
    sequence = []
    for _ in range(FFT_POINTS):
        sequence.append(state)
        state = ((state << 1) & 0x1FF) | (((state >> 8) ^ (state >> 4)) & 1)
    return np.array(sequence, dtype=np.int64)


DITHER = dither_sequence()


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV9 = np.array([bit_reverse(p, 9) for p in range(FFT_POINTS)])

# Twiddle table
TWIDDLE_REAL = np.array(
    [math.floor(math.cos(2 * math.pi * e / FFT_POINTS) * 16384 + 0.5)
     for e in range(FFT_POINTS)], dtype=np.int64)
TWIDDLE_IMAG = np.array(
    [math.floor(-math.sin(2 * math.pi * e / FFT_POINTS) * 16384 + 0.5)
     for e in range(FFT_POINTS)], dtype=np.int64)


def twiddle(exponent, block, conjugate=False):
    index = exponent * (FFT_POINTS // block)
    wr = TWIDDLE_REAL[index]
    wi = TWIDDLE_IMAG[index]
    if conjugate:
        wi = -wi
    return wr, wi


def twiddle_product(xr, xi, wr, wi):
    return (sat16(rnd14(xr * wr - xi * wi)),
            sat16(rnd14(xr * wi + xi * wr)))


def as_frames(values):
    array = np.asarray(values, dtype=np.int64)
    return array.reshape(-1, FFT_POINTS).copy()


# --------------------------------------------------------------------
# Forward FFT
# --------------------------------------------------------------------

def forward_fft(re, im):
    re = as_frames(re)
    im = as_frames(im)
    frames = re.shape[0]

    for block in (512, 128, 32, 8):
        quarter = block // 4
        n = np.arange(quarter)
        xr = re.reshape(frames, -1, 4, quarter)
        xi = im.reshape(frames, -1, 4, quarter)

        # First butterfly, delay 2L
        a0r = half(xr[:, :, 0] + xr[:, :, 2])
        a0i = half(xi[:, :, 0] + xi[:, :, 2])
        a2r = half(xr[:, :, 0] - xr[:, :, 2])
        a2i = half(xi[:, :, 0] - xi[:, :, 2])
        a1r = half(xr[:, :, 1] + xr[:, :, 3])
        a1i = half(xi[:, :, 1] + xi[:, :, 3])
        a3r = half(xr[:, :, 1] - xr[:, :, 3])
        a3i = half(xi[:, :, 1] - xi[:, :, 3])

        # Rotation by -j
        a3r, a3i = a3i, neg16(a3r)

        # Second butterfly, delay L
        y0r = half(a0r + a1r)
        y0i = half(a0i + a1i)
        y1r = half(a0r - a1r)
        y1i = half(a0i - a1i)
        y2r = half(a2r + a3r)
        y2i = half(a2i + a3i)
        y3r = half(a2r - a3r)
        y3i = half(a2i - a3i)

        # Twiddles
        y1r, y1i = twiddle_product(y1r, y1i, *twiddle(2 * n, block))
        y2r, y2i = twiddle_product(y2r, y2i, *twiddle(n, block))
        y3r, y3i = twiddle_product(y3r, y3i, *twiddle(3 * n, block))

        re = np.stack((y0r, y1r, y2r, y3r), axis=2).reshape(frames, FFT_POINTS)
        im = np.stack((y0i, y1i, y2i, y3i), axis=2).reshape(frames, FFT_POINTS)

    # Last radix-2 stage, dithered at the position of x(2m + 1)
    dither = DITHER[1::2]
    xr = re.reshape(frames, -1, 2)
    xi = im.reshape(frames, -1, 2)
    re = np.stack((halfd(xr[:, :, 0] + xr[:, :, 1], dither & 1),
                   halfd(xr[:, :, 0] - xr[:, :, 1], (dither >> 2) & 1)), axis=2)
    im = np.stack((halfd(xi[:, :, 0] + xi[:, :, 1], (dither >> 1) & 1),
                   halfd(xi[:, :, 0] - xi[:, :, 1], (dither >> 3) & 1)), axis=2)
    return re.reshape(frames, FFT_POINTS), im.reshape(frames, FFT_POINTS)


# --------------------------------------------------------------------
# Inverse FFT
# --------------------------------------------------------------------

def inverse_fft(re, im):
    re = as_frames(re)
    im = as_frames(im)
    frames = re.shape[0]

    # First radix-2 stage
    xr = re.reshape(frames, -1, 2)
    xi = im.reshape(frames, -1, 2)
    re = np.stack((sat16(xr[:, :, 0] + xr[:, :, 1]),
                   sat16(xr[:, :, 0] - xr[:, :, 1])), axis=2)
    im = np.stack((sat16(xi[:, :, 0] + xi[:, :, 1]),
                   sat16(xi[:, :, 0] - xi[:, :, 1])), axis=2)
    re = re.reshape(frames, FFT_POINTS)
    im = im.reshape(frames, FFT_POINTS)

    for block in (8, 32, 128, 512):
        quarter = block // 4
        n = np.arange(quarter)
        xr = re.reshape(frames, -1, 4, quarter)
        xi = im.reshape(frames, -1, 4, quarter)

        # Conjugate twiddles
        z0r = xr[:, :, 0]
        z0i = xi[:, :, 0]
        z1r, z1i = twiddle_product(xr[:, :, 1], xi[:, :, 1],
                                   *twiddle(2 * n, block, conjugate=True))
        z2r, z2i = twiddle_product(xr[:, :, 2], xi[:, :, 2],
                                   *twiddle(n, block, conjugate=True))
        z3r, z3i = twiddle_product(xr[:, :, 3], xi[:, :, 3],
                                   *twiddle(3 * n, block, conjugate=True))

        # First butterfly, delay L
        a0r = sat16(z0r + z1r)
        a0i = sat16(z0i + z1i)
        a1r = sat16(z0r - z1r)
        a1i = sat16(z0i - z1i)
        a2r = sat16(z2r + z3r)
        a2i = sat16(z2i + z3i)
        a3r = sat16(z2r - z3r)
        a3i = sat16(z2i - z3i)

        # Rotation by +j
        a3r, a3i = neg16(a3i), a3r

        # Second butterfly, delay 2L
        out0r = sat16(a0r + a2r)
        out0i = sat16(a0i + a2i)
        out1r = sat16(a1r + a3r)
        out1i = sat16(a1i + a3i)
        out2r = sat16(a0r - a2r)
        out2i = sat16(a0i - a2i)
        out3r = sat16(a1r - a3r)
        out3i = sat16(a1i - a3i)

        re = np.stack((out0r, out1r, out2r, out3r), axis=2).reshape(frames, FFT_POINTS)
        im = np.stack((out0i, out1i, out2i, out3i), axis=2).reshape(frames, FFT_POINTS)

    return re, im


# --------------------------------------------------------------------
# Segmenter
# --------------------------------------------------------------------

def segment_count(length):
    if length <= SHORT_RECORD:
        return 1
    return -(-(length - SHORT_RECORD) // SEGMENT_STEP) + 1


def kept_count(segment, length):
    last = min(SEGMENT_STEP * segment + 319, length - 1)
    first = max(SEGMENT_STEP * segment - 64, 0)
    return last - first + 1


def frame_descriptors(length, coef_set):
    segments = segment_count(length)
    descriptors = []
    for t in range(segments):
        word = kept_count(t, length) | (coef_set << DESC_SET_SHIFT)
        if t == 0:
            word |= DESC_FIRST
        if t == segments - 1:
            word |= DESC_LAST
        descriptors.append(word)
    descriptors.append(DESC_FLUSH | (coef_set << DESC_SET_SHIFT))
    return descriptors


def segment_frames(leg_a, leg_b):
    leg_a = np.asarray(leg_a, dtype=np.int64)
    leg_b = np.asarray(leg_b, dtype=np.int64)
    length = len(leg_a)
    segments = segment_count(length)
    index = (SEGMENT_STEP * np.arange(segments)[:, None] - OVERLAP
             + np.arange(FFT_POINTS)[None, :])
    inside = (index >= 0) & (index < length)
    safe = np.where(inside, index, 0)
    re = np.where(inside, leg_a[safe] * 8, 0) if length else np.zeros(index.shape, np.int64)
    im = np.where(inside, leg_b[safe] * 8, 0) if length else np.zeros(index.shape, np.int64)
    return re, im


# --------------------------------------------------------------------
# Separator
# --------------------------------------------------------------------

def separate(fwd_re, fwd_im):
    bins = np.arange(COEF_BINS)
    mirror = (FFT_POINTS - bins) % FFT_POINTS
    zk_re = fwd_re[:, BITREV9[bins]]
    zk_im = fwd_im[:, BITREV9[bins]]
    zn_re = fwd_re[:, BITREV9[mirror]]
    zn_im = fwd_im[:, BITREV9[mirror]]
    # Exact sums of 17 bits, twice each leg's spectrum
    leg_a = (zk_re + zn_re, zk_im - zn_im)
    leg_b = (zk_im + zn_im, zn_re - zk_re)
    return leg_a, leg_b


# --------------------------------------------------------------------
# Mode matrix
# --------------------------------------------------------------------

def effective_coefficients(coefficients):
    parts = np.asarray(coefficients, dtype=np.int64).reshape(COEF_BINS, COEF_PARTS).copy()

    # Bins 0 and 256 are real, whatever the imaginary slots hold
    parts[0, 1::2] = 0
    parts[NYQUIST_BIN, 1::2] = 0
    return parts


def mode_matrix(leg_a, leg_b, coefficients):
    parts = effective_coefficients(coefficients)
    ar, ai = leg_a
    br, bi = leg_b

    def combine(first, second):
        first_re = parts[:, 2 * first]
        first_im = parts[:, 2 * first + 1]
        second_re = parts[:, 2 * second]
        second_im = parts[:, 2 * second + 1]
        real = first_re * ar - first_im * ai + second_re * br - second_im * bi
        imag = first_re * ai + first_im * ar + second_re * bi + second_im * br
        return sat16(rnd14e(real)), sat16(rnd14e(imag))

    differential = combine(0, 1)
    common = combine(2, 3)
    return differential, common


# --------------------------------------------------------------------
# Repacker
# --------------------------------------------------------------------

def repack(differential, common):
    dr, di = differential
    cr, ci = common
    frames = dr.shape[0]
    packed_re = np.zeros((frames, FFT_POINTS), dtype=np.int64)
    packed_im = np.zeros((frames, FFT_POINTS), dtype=np.int64)

    packed_re[:, :COEF_BINS] = sat16(dr - ci)
    packed_im[:, :COEF_BINS] = sat16(di + cr)

    inner = np.arange(1, NYQUIST_BIN)
    packed_re[:, FFT_POINTS - inner] = sat16(dr[:, inner] + ci[:, inner])
    packed_im[:, FFT_POINTS - inner] = sat16(cr[:, inner] - di[:, inner])

    # Inverse FFT input position p carries bin bitrev9(p)
    return packed_re[:, BITREV9], packed_im[:, BITREV9]


# --------------------------------------------------------------------
# Output stage and bypass
# --------------------------------------------------------------------

def result_beat(differential, common):
    differential = max(int(differential), -32767)
    return ((int(common) & 0xFFFF) << 16) | (differential & 0xFFFF)


def dsp_results(leg_a, leg_b, coefficients):
    length = len(leg_a)
    if length == 0:
        return []
    re, im = segment_frames(leg_a, leg_b)
    fwd_re, fwd_im = forward_fft(re, im)
    spectrum_a, spectrum_b = separate(fwd_re, fwd_im)
    differential, common = mode_matrix(spectrum_a, spectrum_b, coefficients)
    inv_in_re, inv_in_im = repack(differential, common)
    out_re, out_im = inverse_fft(inv_in_re, inv_in_im)

    beats = []
    for t in range(re.shape[0]):
        start = FIRST_KEPT if t == 0 else KEPT_START
        for position in range(start, start + kept_count(t, length)):
            beats.append(result_beat(out_re[t, position], out_im[t, position]))
    return beats


def bypass_results(leg_a, leg_b):
    return [result_beat((a - b) * 8, (a + b) * 4) for a, b in zip(leg_a, leg_b)]


def status_beat(number, dsp, flags=0, coef_set=0):
    word = STATUS_MARKER | flags | ((number & 0x7F) << 24)
    if dsp:
        word |= FLAG_DSP
        if coef_set:
            word |= FLAG_SET
    return word


# --------------------------------------------------------------------
# Input beats
# --------------------------------------------------------------------

def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def sample_beat(a, b):
    return (TAG_SAMPLE << 24) | ((b & 0xFFF) << 12) | (a & 0xFFF)


def record_beat(length, coef_set, number):
    return (TAG_RECORD << 24) | ((number & 0x7F) << 17) | ((coef_set & 1) << 16) | (length & 0xFFFF)


def config_beat(first_bin, coef_set):
    return (TAG_CONFIG << 24) | ((coef_set & 1) << 12) | (first_bin & 0x1FF)


def data_beat(part):
    return (TAG_DATA << 24) | (int(part) & 0xFFFF)


def config_packet(coef_set, first_bin, rows):
    beats = [config_beat(first_bin, coef_set)]
    for row in rows:
        beats.extend(data_beat(part) for part in row)
    return beats


# --------------------------------------------------------------------
# Packet layer
# --------------------------------------------------------------------

class Record:
    def __init__(self, number, coef_set, length, dsp, coefficients):
        self.number = number
        self.coef_set = coef_set
        self.length = length
        self.dsp = dsp
        self.coefficients = coefficients
        self.leg_a = []
        self.leg_b = []
        self.flags = 0


class ConfigPacket:
    def __init__(self, coef_set, first_bin, rejected):
        self.coef_set = coef_set
        self.bin = first_bin
        self.parts = []
        self.rejected = rejected


class Engine:
    def __init__(self, strict=True):
        self.strict = strict
        self.coefficients = np.zeros((2, COEF_BINS, COEF_PARTS), dtype=np.int64)
        self.written = np.zeros((2, COEF_BINS), dtype=bool)
        self.record = None
        self.packet = None
        self.cfg_error = False
        self.closed_records = 0
        self.output = []

    def run(self, beats, dsp_on):
        for beat in beats:
            self.accept(beat, dsp_on)
        return self.output

    def accept(self, beat, dsp_on):
        tag = (beat >> 24) & 0xFF
        if tag == TAG_DATA:
            self.config_data(beat & 0xFFFF)
            return

        # Any other beat ends a configuration packet
        self.end_packet()

        if tag == TAG_SAMPLE:
            self.sample(signed12(beat), signed12(beat >> 12))
        elif tag == TAG_RECORD:
            self.header(beat & 0xFFFF, (beat >> 16) & 1, (beat >> 17) & 0x7F, dsp_on)
        elif tag == TAG_CONFIG:
            self.config_header(beat & 0x1FF, (beat >> 12) & 1)
        elif self.record is not None:
            self.record.flags |= FLAG_MALFORMED

    def sample(self, a, b):
        if self.record is None:
            return
        self.record.leg_a.append(a)
        self.record.leg_b.append(b)
        if len(self.record.leg_a) == self.record.length:
            self.close()

    def header(self, length, coef_set, number, dsp_on):
        if self.record is not None:
            self.record.flags |= FLAG_MALFORMED
            return
        dsp = bool(dsp_on) and length > 0
        snapshot = None
        if dsp:
            if not self.written[coef_set].all():
                raise ModelError(f"record {number} uses set {coef_set}, which is not fully loaded")
            snapshot = self.coefficients[coef_set].copy()
        self.record = Record(number, coef_set, length, dsp, snapshot)
        if length == 0:
            self.close()

    def close(self):
        record = self.record
        self.record = None
        if record.dsp:
            self.output.extend(dsp_results(record.leg_a, record.leg_b, record.coefficients))
        else:
            self.output.extend(bypass_results(record.leg_a, record.leg_b))
        flags = record.flags
        if self.cfg_error:
            flags |= FLAG_CFG_ERROR
            self.cfg_error = False
        self.output.append(status_beat(record.number, record.dsp, flags, record.coef_set))
        self.closed_records += 1

    def config_header(self, first_bin, coef_set):
        open_record = self.record
        rejected = (open_record is not None and open_record.dsp
                    and open_record.coef_set == coef_set)
        if rejected:
            open_record.flags |= FLAG_CFG_REJECTED
        self.packet = ConfigPacket(coef_set, first_bin, rejected)

    def config_data(self, part):
        packet = self.packet
        if packet is None or (not packet.rejected and packet.bin > NYQUIST_BIN):
            self.report_cfg_error()
            return
        if packet.rejected:
            return
        packet.parts.append(part - 0x10000 if part & 0x8000 else part)
        if len(packet.parts) == COEF_PARTS:
            self.coefficients[packet.coef_set, packet.bin] = packet.parts
            self.written[packet.coef_set, packet.bin] = True
            packet.bin += 1
            packet.parts = []

    def end_packet(self):
        packet = self.packet
        self.packet = None
        if packet is not None and packet.parts and not packet.rejected:
            self.report_cfg_error()

    def report_cfg_error(self):
        # The flag goes to the next status that leaves the tracker, which
        # depends on timing once an earlier record is closed but in flight.
        if self.strict and self.closed_records:
            raise ModelError("cfg_error after a closed record: its status beat is timing dependent")
        self.cfg_error = True


def run_stream(beats, dsp_on, strict=True):
    return Engine(strict).run(beats, dsp_on)


# --------------------------------------------------------------------
# Hex files
# --------------------------------------------------------------------

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def format_hex(words, comment=None):
    lines = [comment] if comment else []
    lines.extend(f"{word & 0xFFFFFFFF:08x}" for word in words)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Expected output beats for an input beat file")
    parser.add_argument("input", help="input beats, one hex word a line")
    parser.add_argument("--bypass", action="store_true", help="records take the bypass path")
    parser.add_argument("--lenient", action="store_true",
                        help="accept cfg_error beats whose status is timing dependent")
    arguments = parser.parse_args()
    try:
        output = run_stream(read_hex(arguments.input), not arguments.bypass,
                            strict=not arguments.lenient)
    except ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(format_hex(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
