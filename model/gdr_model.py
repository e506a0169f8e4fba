# ==============================================================
#  gdr_model.py | bit-exact reference of the gdr fit
# ==============================================================

import math
import sys
from dataclasses import dataclass, field

# ==============================================================
#  Formats
# ==============================================================

SLICES      = 12
SAMPLE_MAX  = 1023
AMP_MAX     = 4095
RANGE_MAX   = 49151
OFFSET_MAX  = 8192
LOG_MAX     = 3071
AMP_MIN_MAX = 1023

FLAG_VALID1      = 56
FLAG_VALID2      = 57
FLAG_EDGE1       = 58
FLAG_EDGE2       = 59
FLAG_PARITY      = 60
FLAG_ROW_START   = 61
FLAG_FRAME_START = 62
FLAG_DROPPED     = 63


# ==============================================================
#  Tables
# ==============================================================

def _log_entry(m):
    value = round(256 * math.log2(1 + m / 256))

    # Exact test against both half points: (256 + m)^512 against 2^(2t +- 1 + 4096).
    power = (256 + m) ** 512
    assert power > 1 << (2 * value - 1 + 4096)
    assert power < 1 << (2 * value + 1 + 4096)
    return value


def _exp_entry(f):
    value = round(2048 * 2 ** (f / 256))

    # Exact test against both half points: (2t +- 1)^256 against 2^(f + 3072).
    power = 1 << (f + 3072)
    assert (2 * value - 1) ** 256 < power
    assert (2 * value + 1) ** 256 > power
    return value


LOG_TABLE = [_log_entry(m) for m in range(256)]
EXP_TABLE = [_exp_entry(f) for f in range(256)]

assert LOG_TABLE[0] == 0 and LOG_TABLE[255] == 255
assert EXP_TABLE[0] == 2048 and EXP_TABLE[255] == 4085


def log2_q48(x):
    assert 0 <= x <= 4095, x
    if x == 0:
        return 0
    exponent = x.bit_length() - 1
    if exponent >= 8:
        mantissa = (x >> (exponent - 8)) & 0xFF
    else:
        mantissa = (x << (8 - exponent)) & 0xFF
    return 256 * exponent + LOG_TABLE[mantissa]


def exp2_amp(a):
    if a < 0:
        return 0
    whole    = a >> 8
    fraction = a & 0xFF
    if whole >= 12:
        return AMP_MAX
    return min(AMP_MAX, (EXP_TABLE[fraction] * (1 << whole) + 1024) >> 11)


# ==============================================================
#  One fit
# ==============================================================

@dataclass
class Fit:
    valid:       int = 0
    range:       int = 0
    amp:         int = 0
    edge:        int = 0
    peak:        int = 0
    peak_index:  int = 0
    run_end:     int = 0
    clipped:     bool = False
    k:           int = 0
    a:           int = 0
    b:           int = 0
    c:           int = 0
    n:           int = 0
    d:           int = 0
    offset:      int = 0
    held:        bool = False
    values:      list = field(default_factory=list)


def centroid_offset(n, d):
    if d <= 0:
        return 0
    quotient = min((abs(n) * 2048) // d, OFFSET_MAX)
    return -quotient if n < 0 else quotient


def fit(values, amp_min, first):
    assert len(values) == SLICES
    assert 0 <= amp_min <= AMP_MIN_MAX
    result = Fit(values=list(values))

    # Peak and threshold
    peak = max(values)
    peak_index = values.index(peak)
    result.peak       = peak
    result.peak_index = peak_index
    result.run_end    = peak_index
    result.valid      = int(peak != 0 and peak >= amp_min)

    # Clipped run
    if first and peak == SAMPLE_MAX:
        run_end = peak_index
        while run_end + 1 < SLICES and values[run_end + 1] == SAMPLE_MAX:
            run_end += 1
        result.clipped = True
        result.run_end = run_end
        result.range   = (peak_index + run_end) * 2048
        result.amp     = AMP_MAX
        result.edge    = int(peak_index == 0 or run_end == SLICES - 1)
        return _report(result)

    # Logs and centroid
    k = min(max(peak_index, 1), SLICES - 2)
    a = log2_q48(values[k - 1])
    b = log2_q48(values[k])
    c = log2_q48(values[k + 1])
    n = c - a
    d = 2 * b - a - c
    assert -LOG_MAX <= n <= LOG_MAX and -2 * LOG_MAX <= d <= 2 * LOG_MAX
    offset = centroid_offset(n, d)
    result.k, result.a, result.b, result.c = k, a, b, c
    result.n, result.d, result.offset      = n, d, offset

    # Range and amplitude
    position = 4096 * k + offset
    result.held  = position < 0 or position > RANGE_MAX
    result.range = min(max(position, 0), RANGE_MAX)
    result.edge  = int(peak_index == 0 or peak_index == SLICES - 1 or result.held)
    result.amp   = exp2_amp(b + ((n * offset + 8192) >> 14))
    return _report(result)


def _report(result):
    if not result.valid:
        result.range = 0
        result.amp   = 0
        result.edge  = 0
    return result


# ==============================================================
#  Residual pass
# ==============================================================

def model_mode(first):
    return not first.clipped and first.d > 0


def model_pulse(first):
    pulse = []
    for i in range(SLICES):
        step = i - first.k
        exponent = 2 * first.b + first.n * step - first.d * step * step
        pulse.append(exp2_amp(exponent >> 1))
    return pulse


def residual(samples, first):
    if model_mode(first):
        pulse = model_pulse(first)
        return [max(y - g, 0) for y, g in zip(samples, pulse)]

    # Clearing mode
    result = list(samples)
    run_start = first.peak_index
    run_end   = first.run_end
    for i in range(run_start, run_end + 1):
        result[i] = 0
    i = run_end + 1
    while i < SLICES and samples[i] < samples[i - 1]:
        result[i] = 0
        i += 1
    i = run_start - 1
    while i >= 0 and samples[i] < samples[i + 1]:
        result[i] = 0
        i -= 1
    return result


# ==============================================================
#  Pixel record
# ==============================================================

def fit_both(samples, amp_min):
    assert len(samples) == SLICES
    assert all(0 <= y <= SAMPLE_MAX for y in samples), samples
    first  = fit(samples, amp_min, True)
    rest   = residual(samples, first)
    second = fit(rest, amp_min, False)
    return first, rest, second


def pack_record(first, second, parity=0, row_start=0, frame_start=0, dropped=0):
    record  = first.range
    record |= first.amp << 16
    record |= second.range << 28
    record |= second.amp << 44
    record |= first.valid << FLAG_VALID1
    record |= second.valid << FLAG_VALID2
    record |= first.edge << FLAG_EDGE1
    record |= second.edge << FLAG_EDGE2
    record |= parity << FLAG_PARITY
    record |= row_start << FLAG_ROW_START
    record |= frame_start << FLAG_FRAME_START
    record |= dropped << FLAG_DROPPED
    return record


def fit_pixel(samples, amp_min):
    first, _, second = fit_both(list(samples), amp_min)
    return pack_record(first, second)


def unpack_record(record):
    return {
        "range1":      record & 0xFFFF,
        "amp1":        (record >> 16) & 0xFFF,
        "range2":      (record >> 28) & 0xFFFF,
        "amp2":        (record >> 44) & 0xFFF,
        "valid1":      (record >> FLAG_VALID1) & 1,
        "valid2":      (record >> FLAG_VALID2) & 1,
        "edge1":       (record >> FLAG_EDGE1) & 1,
        "edge2":       (record >> FLAG_EDGE2) & 1,
        "parity":      (record >> FLAG_PARITY) & 1,
        "row_start":   (record >> FLAG_ROW_START) & 1,
        "frame_start": (record >> FLAG_FRAME_START) & 1,
        "dropped":     (record >> FLAG_DROPPED) & 1,
    }


def format_record(record):
    fields = unpack_record(record)
    return ("%016x  r1=%.4f a1=%d r2=%.4f a2=%d v=%d%d e=%d%d"
            % (record, fields["range1"] / 4096, fields["amp1"],
               fields["range2"] / 4096, fields["amp2"],
               fields["valid1"], fields["valid2"],
               fields["edge1"], fields["edge2"]))


# ==============================================================
#  Word packing and parity
# ==============================================================

def parity(value):
    return bin(value).count("1") & 1


def pack_word(s0, s1, s2, parity_inject=False):
    word = s0 | (s1 << 10) | (s2 << 20)
    low  = parity(word & 0x7FFF)
    high = parity((word >> 15) & 0x7FFF)
    if parity_inject:
        low ^= 1
    return word | (low << 30) | (high << 31)


def column_words(samples, parity_inject=False):
    assert len(samples) == SLICES
    return [pack_word(*samples[3 * w:3 * w + 3], parity_inject) for w in range(4)]


def word_parity_ok(word):
    low_ok  = parity(word & 0x7FFF) == (word >> 30) & 1
    high_ok = parity((word >> 15) & 0x7FFF) == (word >> 31) & 1
    return low_ok and high_ok


def word_samples(word):
    return [word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF]


def column_value(samples):
    value = 0
    for i, y in enumerate(samples):
        value |= y << (10 * i)
    return value


def column_samples(value):
    return [(value >> (10 * i)) & 0x3FF for i in range(SLICES)]


# ==============================================================
#  Command line
# ==============================================================

def main(arguments):
    if len(arguments) not in (SLICES, SLICES + 1):
        print("usage: gdr_model.py y0 ... y11 [amp_min]", file=sys.stderr)
        return 2
    samples = [int(text, 0) for text in arguments[:SLICES]]
    amp_min = int(arguments[SLICES], 0) if len(arguments) > SLICES else 64
    first, rest, second = fit_both(samples, amp_min)
    print("first    k1=%d k=%d N=%d D=%d d=%d clipped=%d"
          % (first.peak_index, first.k, first.n, first.d, first.offset, first.clipped))
    print("residual " + " ".join(str(r) for r in rest))
    print("record   " + format_record(pack_record(first, second)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
