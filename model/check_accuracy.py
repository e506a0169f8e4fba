#!/usr/bin/env python3
# ==============================================================
#  check_accuracy.py | fit accuracy and residual checks
# ==============================================================

import argparse
import random
import sys

import gdr_model as gm
from float_fit import gaussian_pulse, float_fit

RANGE_LIMIT = 1 / 32
AMP_MIN     = 64
SEED        = 20261222

CENTRES    = [i / 4 for i in range(0, 47)]
EDGE_ONLY  = [-0.5, -0.25]
SIGMAS     = [0.6 + i * 0.05 for i in range(45)]
AMPLITUDES = [64, 72, 80, 96, 112, 128, 160, 200, 256, 320, 400, 512, 640, 800, 1000, 1022]


# ==============================================================
#  Result book
# ==============================================================

class Book:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.misses = {}

    def check(self, group, condition, text):
        if condition:
            self.passed += 1
            return
        self.failed += 1
        self.misses.setdefault(group, []).append(text)

    def report(self):
        for group, lines in self.misses.items():
            print("FAIL %s: %d cases, first %d:" % (group, len(lines), min(len(lines), 10)))
            for line in lines[:10]:
                print("    " + line)


def describe(samples):
    return "y=" + ",".join(str(y) for y in samples)


def random_singles(rng, count, low, high):
    cases = []
    for _ in range(count):
        centre = low + (high - low) * rng.random()
        sigma  = 0.6 + 2.2 * rng.random()
        amp    = 64 + 958 * rng.random()
        cases.append((amp, centre, sigma))
    return cases


def grid_singles(centres):
    return [(amp, centre, sigma) for centre in centres for sigma in SIGMAS for amp in AMPLITUDES]


# ==============================================================
#  (a) range against the floating-point fit
# ==============================================================

def check_range(book, cases):
    worst = []
    amp_worst = (0.0, None)
    compared = 0
    for amp, centre, sigma in cases:
        samples = gaussian_pulse(amp, centre, sigma)
        if max(samples) >= gm.SAMPLE_MAX:
            continue
        reference = float_fit(samples)
        if not reference.defined or not 1 <= reference.peak_index <= 10:
            continue
        compared += 1

        # Range with every nonzero peak reported
        fields = gm.unpack_record(gm.fit_pixel(samples, 0))
        error = abs(fields["range1"] / 4096 - reference.range)
        worst.append((error, amp, centre, sigma, samples, fields["range1"] / 4096, reference.range))
        book.check("range", error <= RANGE_LIMIT,
                   "A=%.1f mu=%.2f sigma=%.2f fixed=%.5f float=%.5f error=%.5f %s"
                   % (amp, centre, sigma, fields["range1"] / 4096, reference.range, error,
                      describe(samples)))

        # Amplitude, reported as a figure only
        relative = abs(fields["amp1"] - reference.amp) / reference.amp
        if relative > amp_worst[0]:
            amp_worst = (relative, (amp, centre, sigma, fields["amp1"], reference.amp))

        # Threshold at the reset AMP_MIN
        valid = gm.unpack_record(gm.fit_pixel(samples, AMP_MIN))["valid1"]
        book.check("valid1", valid == int(max(samples) >= AMP_MIN),
                   "A=%.1f mu=%.2f sigma=%.2f valid1=%d %s"
                   % (amp, centre, sigma, valid, describe(samples)))

    worst.sort(key=lambda item: -item[0])
    return compared, worst, amp_worst


# ==============================================================
#  (b) no second return from a single return
# ==============================================================

def check_single_residual(book, cases):
    checked = 0
    worst = (0, None)
    for amp, centre, sigma in cases:
        samples = gaussian_pulse(amp, centre, sigma)
        if max(samples) >= gm.SAMPLE_MAX:
            continue
        checked += 1
        first, rest, second = gm.fit_both(samples, AMP_MIN)
        if max(rest) > worst[0]:
            worst = (max(rest), (amp, centre, sigma))
        book.check("no second return", not second.valid,
                   "A=%.1f mu=%.2f sigma=%.2f residual peak %d at %d %s"
                   % (amp, centre, sigma, second.peak, second.peak_index, describe(samples)))
        if first.valid and first.peak_index in (0, gm.SLICES - 1):
            book.check("edge flag", first.edge == 1,
                       "A=%.1f mu=%.2f sigma=%.2f edge1=0 %s" % (amp, centre, sigma, describe(samples)))
    return checked, worst


# ==============================================================
#  (c) clipped runs
# ==============================================================

def clipped_profiles():
    profiles = []

    # Clipped Gaussian pulses
    for centre in [i / 8 for i in range(-4, 93)]:
        for sigma in (0.6, 0.8, 1.0, 1.4, 2.0, 2.8):
            for amp in (1030, 1100, 1250, 1500, 2000, 3000, 4000):
                profiles.append(gaussian_pulse(amp, centre, sigma))

    # Flat tops with falling flanks
    for length in range(1, 5):
        for start in range(0, gm.SLICES - length + 1):
            for shoulder in (100, 500, 1000):
                samples = []
                for i in range(gm.SLICES):
                    distance = max(start - i, i - (start + length - 1), 0)
                    samples.append(gm.SAMPLE_MAX if distance == 0 else shoulder >> (2 * distance - 2))
                profiles.append(samples)

    profiles.append([0, 0, 0, 0, 300, 1023, 1023, 1023, 400, 0, 0, 0])
    return profiles


def check_clipped(book):
    counts = {}
    for samples in clipped_profiles():
        if gm.SAMPLE_MAX not in samples:
            continue
        start = samples.index(gm.SAMPLE_MAX)
        end = start
        while end + 1 < gm.SLICES and samples[end + 1] == gm.SAMPLE_MAX:
            end += 1
        length = end - start + 1
        if length > 4 or gm.SAMPLE_MAX in samples[end + 1:]:
            continue
        counts[length] = counts.get(length, 0) + 1
        fields = gm.unpack_record(gm.fit_pixel(samples, AMP_MIN))
        good = (fields["range1"] == (start + end) * 2048
                and fields["amp1"] == gm.AMP_MAX
                and fields["valid1"] == 1
                and fields["valid2"] == 0
                and fields["edge1"] == int(start == 0 or end == gm.SLICES - 1))
        book.check("clipped run", good,
                   "run %d..%d %s -> %s" % (start, end, describe(samples),
                                            gm.format_record(gm.fit_pixel(samples, AMP_MIN))))
    return counts


# ==============================================================
#  (d) named profiles
# ==============================================================

def check_named(book):
    clipped = [0, 0, 17, 203, 910, 1023, 910, 203, 17, 0, 0, 0]
    fields = gm.unpack_record(gm.fit_pixel(clipped, AMP_MIN))
    book.check("named", fields["valid2"] == 0,
               "clipped pulse gives a second return: " + gm.format_record(gm.fit_pixel(clipped, AMP_MIN)))

    fog = [800, 300, 200, 130, 90, 60, 150, 400, 150, 50, 30, 20]
    record = gm.fit_pixel(fog, AMP_MIN)
    fields = gm.unpack_record(record)
    good = (fields["valid2"] == 1
            and abs(fields["range2"] / 4096 - 7.0) <= 0.5
            and 360 <= fields["amp2"] <= 440)
    book.check("named", good, "near-fog profile: " + gm.format_record(record))
    return [("clipped pulse", gm.fit_pixel(clipped, AMP_MIN)), ("near fog", record)]


# ==============================================================
#  Faults for checking the checker
# ==============================================================

def fault_offset(n, d):
    if d <= 0:
        return 0
    quotient = min((abs(n) * 1024) // d, gm.OFFSET_MAX)
    return -quotient if n < 0 else quotient


def fault_clear_one(samples, first):
    if gm.model_mode(first):
        return [max(y - g, 0) for y, g in zip(samples, gm.model_pulse(first))]
    result = list(samples)
    for i in range(first.peak_index - 1, first.run_end + 2):
        if 0 <= i < gm.SLICES:
            result[i] = 0
    return result


def fault_model_at_peak(first):
    pulse = []
    for i in range(gm.SLICES):
        step = i - first.peak_index
        pulse.append(gm.exp2_amp((2 * first.b + first.n * step - first.d * step * step) >> 1))
    return pulse


FAULTS = {
    "offset":        ("centroid_offset", fault_offset),
    "clear-one":     ("residual", fault_clear_one),
    "model-at-peak": ("model_pulse", fault_model_at_peak),
}


# ==============================================================
#  Main
# ==============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("--random", type=int, default=20000)
    options = parser.parse_args()

    if options.fault:
        name, function = FAULTS[options.fault]
        setattr(gm, name, function)
        print("fault inserted: %s" % options.fault)

    rng  = random.Random(SEED)
    book = Book()

    # Accuracy
    cases = grid_singles(CENTRES) + random_singles(rng, options.random, 0.0, 11.5)
    compared, worst, amp_worst = check_range(book, cases)
    print("(a) range     %6d returns compared, worst error %.5f slice (limit %.5f)"
          % (compared, worst[0][0], RANGE_LIMIT))
    print("    worst cases:")
    for error, amp, centre, sigma, samples, fixed, reference in worst[:5]:
        print("      error %.5f  A=%7.2f mu=%6.3f sigma=%5.3f fixed=%.5f float=%.5f"
              % (error, amp, centre, sigma, fixed, reference))
    relative, (amp, centre, sigma, fixed, reference) = amp_worst
    print("    amplitude (figure only): worst relative error %.4f at A=%.1f mu=%.2f sigma=%.2f"
          " fixed=%d float=%.2f" % (relative, amp, centre, sigma, fixed, reference))

    # Residual of single returns
    cases = (grid_singles(EDGE_ONLY + CENTRES)
             + random_singles(rng, options.random, -0.5, 11.5)
             + [(amp, centre, sigma) for centre in (-0.5, 0.0, 11.0, 11.5)
                for sigma in SIGMAS for amp in range(64, 1023, 2)])
    checked, (peak, where) = check_single_residual(book, cases)
    print("(b) residual  %6d single returns, largest residual sample %d at A=%.1f mu=%.2f sigma=%.2f"
          % (checked, peak, *where))

    # Clipped runs
    counts = check_clipped(book)
    print("(c) clipped   %6d runs (length 1..4: %s)"
          % (sum(counts.values()), ", ".join("%d" % counts.get(n, 0) for n in range(1, 5))))

    # Named profiles
    for name, record in check_named(book):
        print("(d) %-13s %s" % (name, gm.format_record(record)))

    book.report()
    print("%d passed, %d failed" % (book.passed, book.failed))
    return 1 if book.failed else 0


if __name__ == "__main__":
    sys.exit(main())
