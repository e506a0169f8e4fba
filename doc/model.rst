==============================================================
 model.rst | reference model of the gdr fit
==============================================================

1 Model
=======

The reference model in model/ computes the depth record of one pixel from its
twelve samples exactly as the fit lane does. It implements the fit arithmetic
of the specification (section 4) bit for bit and packs the record of section
5. It is plain Python 3 with the standard library only. The model leaves bits
63 to 60 of the record (parity, row start, frame start, dropped) at zero,
because they depend on the stream and not on the samples, and the testbench
adds them.

The files are listed in the following table.

===================  ==========================================================
File                 Content
===================  ==========================================================
gdr_model.py         Bit-exact fit, residual pass, record and word packing
float_fit.py         Floating-point three-point fit and Gaussian test pulses
check_accuracy.py    Accuracy and residual checks of the fit
check_schedule.py    Modulo schedule check of model/lane_schedule.csv
make_cases.py        Workload and expected records in tests/cases/
===================  ==========================================================

2 Bit-exact fit
===============

The functions of gdr_model.py that other code calls are listed in the
following table. Section numbers refer to the specification.

=============================  ==================================================
Function                       Result
=============================  ==================================================
log2_q48(x)                    L(x) of section 4.2, Q4.8
exp2_amp(a)                    X(A) of section 4.3, 12 bits
fit(values, amp_min, first)    One fit (4.4, and 4.5 when first is true)
residual(samples, first_fit)   Residual of 4.6 in model or clearing mode
fit_pixel(samples, amp_min)    64-bit record, bits 63 to 60 zero
column_words(samples)          The four 32-bit line-buffer words with parity
word_parity_ok(word)           Parity test of one word (section 3.2)
=============================  ==================================================

The log and exponential tables are built with floating point and then tested
against both half points with exact integer arithmetic, so a rounding error of
the host cannot change an entry. Every shift is an arithmetic shift of a
Python integer, which rounds towards minus infinity as the specification
requires. The fit asserts the ranges of N and D given in section 4.1 of the
specification.

Running gdr_model.py with twelve samples and an optional AMP_MIN prints the
fit state, the residual and the decoded record.

3 Floating-point fit
====================

float_fit.py fits the same integer samples with natural logarithms in double
precision. It takes the peak and fit index by the rules of section 4.4 of
the specification, forms the offset N / (2D) with the same zero rule for
D <= 0 and the same limit of plus or minus 2, and holds the range within 0
and 49,151 / 4,096.
It is undefined when one of the three samples is zero. Test pulses are
y[i] = floor(A exp(-(i - mu)^2 / (2 sigma^2)) + 0.5), limited to 1,023.

4 Accuracy checks
=================

check_accuracy.py runs four groups of checks and ends with a line
"N passed, M failed". It exits with a non-zero status on any failure. The
groups are listed in the following table.

=====  ==========================================================================
Group  Check
=====  ==========================================================================
(a)    Single noise-free unclipped returns with A of 64 to 1,022, mu of 0 to 11.5
       in steps of 0.25 and sigma of 0.6 to 2.8 in steps of 0.05, and 20,000
       random returns over the same ranges. Where the peak index is 1 to 10, the
       range reported with AMP_MIN = 0 must lie within 1/32 slice step of the
       floating-point fit, and valid1 at AMP_MIN = 64 must equal a peak of 64
       or more.
(b)    The returns of (a) with mu from -0.5, plus mu = -0.5, 0, 11 and 11.5 at
       every even A from 64 to 1,022. No valid second return at AMP_MIN = 64,
       and edge1 set on every valid return with its peak at slice 0 or 11.
(c)    Clipped runs of 1 to 4 slices at every position, from clipped Gaussian
       pulses and from flat tops with falling flanks, and the profile
       300, 1023, 1023, 1023, 400 at slices 4 to 8. The range must be the centre
       of the run, the amplitude 4,095, valid2 zero, and edge1 set exactly when
       the run touches slice 0 or 11.
(d)    The clipped pulse 17, 203, 910, 1023, 910, 203, 17 at slices 2 to 8 must
       give no second return. The near-fog profile 800, 300, 200, 130, 90, 60,
       150, 400, 150, 50, 30, 20 must give a second return at 7 +/- 0.5 with an
       amplitude of 360 to 440.
=====  ==========================================================================

The option --fault replaces one function of the model with a faulty one, to
show that the checks detect it. The faults are a centroid offset of half its
value (offset), a clearing mode that clears only the run and one slice on
each side (clear-one), and a residual model centred on the peak index instead
of the fit index (model-at-peak).

5 Schedule check
================

check_schedule.py reads model/lane_schedule.csv, which gives for each N_LANES
from 3 to 6 the cycles, counted from issue, in which each use occupies the
divider, the multiplier, the log table and the exponential table, and the
latency L. A missing file, a line that does not parse, an unknown unit or a
missing unit or latency fails the check. For each N_LANES it then checks the
following:

* No two cycles of one unit fall in the same slot modulo 8 x N_LANES, so
  pixels issued 8 x N_LANES cycles apart never meet on a unit.
* Every use ends before cycle L.
* The ceil(L / 8) pixels that can be in flight are fewer than the 16 entries
  of the record FIFO.
* Three back-to-back row groups, issued by the slot rule with the FIFO credit
  and records leaving as they arrive, each issue in 4,096 cycles.
* The last result of a row group, 511 x 8 + L cycles after its first issue,
  comes within 4,266 cycles.

It prints the pixels in flight per lane, ceil(L / (8 x N_LANES)), for each
N_LANES.

6 Workload
==========

make_cases.py writes the inputs and expected outputs of the testbench from a
fixed seed. Every file starts with a comment line that names the generator.
The files are listed in the following table.

=======================  =====================================================
File                     Content, one line per column
=======================  =====================================================
workload.pix.hex         {y11, ..., y0}, 120 bits, y0 in bits [9:0]
workload_a64.rec.hex     Expected record at AMP_MIN = 64, bits 63 to 60 zero
workload_a200.rec.hex    Expected record at AMP_MIN = 200, bits 63 to 60 zero
=======================  =====================================================

The workload holds six row groups of 512 columns. Every row group contains
every kind of profile in shuffled order, with two kinds weighted up in each.
The kinds and their counts are listed in the following table, with the flags
at AMP_MIN = 64.

=========  =====  ======  ======  =====  ==========================================
Kind       Count  valid1  valid2  edge1  Profile
=========  =====  ======  ======  =====  ==========================================
single      1210    1027       0    188  Noise-free Gaussian, every mu of -0.5 to
                                         11.5 (step 0.25) with every sigma of 0.6
                                         to 2.8 (step 0.1), A of 40 to 1,022
edge         214     213       0    213  Gaussian at mu = -0.5, 0, 11 or 11.5
fog          358     358     358     89  Exponential fog and a target, noise +/- 3
foliage      323     323     317      5  Two Gaussians 2 to 5 slices apart,
                                         noise +/- 2
clipped      323     323       0     87  Runs of 1 to 8 slices at every position
near_fog     179     179     179    179  Log-convex fog at slice 0 (D <= 0) and a
                                         target, including the near-fog profile
                                         of check (d)
zero         107       0       0      0  All zero
noise        179       0       0      0  Uniform noise up to 1 to 20 counts
random       179     175     156     33  Uniform up to 1,023, 300 or 80
=========  =====  ======  ======  =====  ==========================================

The clipped runs are 62, 77, 73 and 67 of lengths 1 to 4, and 44 longer. 39
start at slice 0 and 48 end at slice 11. make_cases.py --check regenerates
the files in memory and fails when a committed file differs.

7 Results
=========

The checks were run with Python 3.11.7. The figures of check_accuracy.py with
its default settings are listed in the following table.

=====  ===========  ======================================================
Group  Cases        Result
=====  ===========  ======================================================
(a)    46,239       Worst range error 0.02718 slice (limit 0.03125), at
                    A = 572.9, mu = 10.484, sigma = 2.793
(a)    46,239       Worst amplitude error 0.94 % (not a limit)
(b)    141,680      No second return. Largest residual sample 19
(c)    3,110        All pass (1,096, 1,050, 593 and 371 of lengths 1 to 4)
(d)    2            Clipped pulse: no second return. Near fog: second
                    return at 7.000 with amplitude 400
Total               332,839 passed, 0 failed
=====  ===========  ======================================================

A run with --random 300000 gave a worst range error of 0.02793 slice
(at A = 535.8, mu = 1.566, sigma = 2.718) and no failure. The error grows with
sigma, because D falls as 1 / sigma^2 while the rounding of the Q4.8 logarithm
stays, and it is largest for peaks of 512 or more, whose logarithm loses one
mantissa bit. A separate sweep of 40,000 random returns per band of sigma
showed that the limit is exceeded beyond the specified widths, with worst
errors of 0.0340 for sigma of 2.8 to 3.0 and 0.0467 for sigma of 3.2 to 3.5.

Each fault of section 4 made check_accuracy.py fail, as listed in the
following table.

=============  ======================================================
Fault          Result
=============  ======================================================
offset         36,882 range failures (error up to 0.25 slice)
clear-one      1,964 clipped-run failures and the named clipped pulse
model-at-peak  81,043 second returns from single returns at the edges
=============  ======================================================

check_schedule.py has not yet been run on model/lane_schedule.csv, which does
not exist yet, and it fails while the file is missing. It was run on test
schedules. A conflict-free schedule passed, and a schedule with a unit
collision, one without a latency row, one with a wrong header, one with a
text field and one with L = 200 at N_LANES = 6 (25 pixels in flight, 6,328
cycles per row group) each failed.

8 Notes on the arithmetic
=========================

When D <= 0 and the peak is at slice 0 or 11, the fit index k is 1 or 10 and
d is zero, so the first return is reported at slice k with amplitude X(b),
the sample next to the peak. The near-fog profile of check (d) thus reports
its first return at range 1.0 with amplitude 300 although its peak of 800 is
at slice 0. edge1 is set on such a return.

When d is held at plus or minus 2, the amplitude b + N x d / 4 is evaluated
with the held d and is not the peak of the fitted parabola. For a single
noise-free return this happens only when it is centred more than one slice
outside the window, and such a return carries edge1.
