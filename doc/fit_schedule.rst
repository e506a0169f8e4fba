==============================================================
 fit_schedule.rst | fit lane pipeline and modulo schedule
==============================================================

1 Lane pipeline
===============

A fit lane (gdr_fit_lane) takes one pixel in a slot of 8 x N_LANES cycles
and returns its 64-bit record a fixed latency L later. The pixel arrives as
four words on issue_word in the cycle of start and the three cycles after
it. The lane fits the samples, subtracts the fitted pulse, fits the residual
and forms the record of section 5 of the specification. Pixels of later
slots enter while earlier ones are still in the lane, so every step happens
at a fixed offset from start and the shared units follow a modulo schedule.

Offsets in this document count cycles from the cycle of start, which is
cycle 0. A step at offset t uses registers written at the end of cycle t-1
and writes its result at the end of cycle t. The steps of one pixel are
listed in the following table for N_LANES = 4, 5 and 6. Section 2 gives the
offsets that differ for N_LANES = 3.

==========  ===============  =====================================================
Offset      Unit             Step
==========  ===============  =====================================================
0           load             word 0, AMP_MIN and the issue flags are taken
1 to 3      load             words 1 to 3 shift into the sample buffer
1 to 4      load             peak search over the newest word (first maximum)
5           fit 1            clipping check and run end, valid1, fit index k,
                             operand y[k-1] selected
6, 7        fit 1            operands y[k] and y[k+1] selected
6 to 8      log2             three lookups, one per cycle, results at 8, 9 and 10
8           fit 1            a taken
9           fit 1            b taken, 2b - a formed
10          fit 1            N, abs(N) and D formed, residual mode chosen, residual
                             pass loaded
11          divider          prepare (3D, saturation, first remainder)
12 to 18    divider          seven radix-4 digits, one per cycle
11 to 22    exp2             residual pulse, one slice per cycle
12 to 23    residual         sample fetch and clearing decision
13 to 24    residual         r[i], residual buffer and running maximum
19          fit 1            offset d formed, multiplier stage 1 (abs(N) x q)
20          fit 1            range and edge1, multiplier stage 2
21          fit 1            amplitude exponent b + N d / 4 formed
23          exp2             first amplitude, result at 25
25          fit 2            second peak final, valid2, operand r[k-1] selected
26 to 28    log2             three lookups of the second fit
31          divider          prepare for the second fit
32 to 38    divider          seven radix-4 digits
39          fit 2            offset d formed, multiplier stage 1
40          fit 2            range and edge2, multiplier stage 2
41          fit 2            amplitude exponent formed
42          exp2             second amplitude, result at 44
44          record           record register written
45          output           result_valid high for one cycle (L = 45)
==========  ===============  =====================================================

The residual pass needs only b, N and D of the first fit, so it starts at
offset 11 while the first fit's division is still running. It visits the
slices upwards from its start index to slice 11 and then downwards from the
start index less one to slice 0. The start index is the fit index k in the
model mode and the first peak index k1 in the clearing mode. The model
exponent E = 2b + N(i-k) - D(i-k)^2 is formed by forward differences. Going
up, E starts at 2b with the difference 2(c - b). Going down, it restarts at
2a with the difference N + 3D, which is subtracted. Every slice moves the
difference by 2D, so the pass uses adders only.

The loop r[i] = max(y[i] - g[i], 0) with the running maximum of r and its
index is one register-to-register cycle. g[i] comes from the exp2 output
register. During the downward run every earlier slice has a higher index,
so an equal value takes over the maximum there, which keeps the lowest
index among equal values.

2 Latency and pixels in flight
==============================

The schedule is derived from N_LANES by a constant function in
gdr_fit_lane. The load, the first fit up to its logs and the residual pass
are fixed. The function places the two divisions and the two amplitude
lookups at the earliest offsets at which no shared unit is taken twice in
one residue modulo the period, and it takes the placement with the
shortest latency. The results are listed in the following table.

=======  ======  =======  ========  =======  ========  =========  ===========
N_LANES  Period  Divide   Second    Divide   Lookup    Lookup     Latency L
                 fit 1    fit       fit 2    fit 1     fit 2
=======  ======  =======  ========  =======  ========  =========  ===========
3        24      15       25        31       26        47         50
4        32      11       25        31       23        42         45
5        40      11       25        31       23        42         45
6        48      11       25        31       23        42         45
=======  ======  =======  ========  =======  ========  =========  ===========

With N_LANES = 3 the two divisions, 20 cycles apart, would overlap modulo
the period of 24 cycles, so the first division waits four cycles (offset 15
instead of 11), and its multiply, range and exponent follow at 23, 24 and
25. The second amplitude lookup waits until offset 47, the first
residue after the residual pass's window of offsets 11 to 22 that the first
lookup (offset 26, residue 2) leaves free.

The pixels in flight in one lane are ceil(L / (8 x N_LANES)), and in the
whole block ceil(L / 8), as listed in the following table.

=======  ===============  ===================  ======================
N_LANES  Pixels per lane  Pixels in the block  Last result of a row
                                               group after its first
                                               issue (cycles)
=======  ===============  ===================  ======================
3        3                7                    4,138
4        2                6                    4,133
5        2                6                    4,133
6        1                6                    4,133
=======  ===============  ===================  ======================

Every count stays below the 16-entry record FIFO, and every row group's
last record leaves within the 4,266 cycles of section 1 of the
specification.

3 Shared units
==============

Each lane has one log2 table, one divider, one multiplier and one exp2
table, shared by both fits, and exp2 also by the residual pass. The log2
table, the multiplier and the exp2 table are two-stage pipelines that take
a new operand in every cycle, so a use of one of them is the cycle in which
its operand enters, and the second stage follows one cycle later without a
conflict of its own. The divider holds a division in its iteration stage
for seven cycles after its prepare cycle, so a division uses it for eight
cycles. The uses are listed in the following table, in offsets from start.

=======  ======  ==============  ==============  ==============
N_LANES  Unit    Fit 1           Fit 2           Residual pass
=======  ======  ==============  ==============  ==============
3        log2    6 to 8          26 to 28
3        div     15 to 22        31 to 38
3        mult    23              39
3        exp2    26              47              11 to 22
4 to 6   log2    6 to 8          26 to 28
4 to 6   div     11 to 18        31 to 38
4 to 6   mult    19              39
4 to 6   exp2    23              42              11 to 22
=======  ======  ==============  ==============  ==============

The residues of these uses modulo the period are listed in the following
table. No residue appears twice for one unit, so the pixels in flight
never meet in a unit whatever the number of skipped slots between them.

=======  ======  ======  ==============  ==============  ==============
N_LANES  Period  Unit    Fit 1           Fit 2           Residual pass
=======  ======  ======  ==============  ==============  ==============
3        24      log2    6 to 8          2 to 4
3        24      div     15 to 22        7 to 14
3        24      mult    23              15
3        24      exp2    2               23              11 to 22
4        32      log2    6 to 8          26 to 28
4        32      div     11 to 18        31, 0 to 6
4        32      mult    19              7
4        32      exp2    23              10              11 to 22
5        40      log2    6 to 8          26 to 28
5        40      div     11 to 18        31 to 38
5        40      mult    19              39
5        40      exp2    23              2               11 to 22
6        48      log2    6 to 8          26 to 28
6        48      div     11 to 18        31 to 38
6        48      mult    19              39
6        48      exp2    23              42              11 to 22
=======  ======  ======  ==============  ==============  ==============

model/lane_schedule.csv holds the same uses and latencies, and
model/check_schedule.py checks them for overlaps and for the row-group
budget.

4 Pixel storage
===============

A register written at offset w and last read at offset r holds one pixel if
r does not exceed w plus the period, since the next pixel writes it at the
earliest one period later. The schedule function accepts only placements
for which every fit register meets this, so the fit registers, the sample
buffer and the residual buffer each hold one pixel. The storage is listed
in the following table.

==========================  =========  ===========  ==================
Storage                     Bits       Written at   Last read at
==========================  =========  ===========  ==================
Sample buffer               120        0 to 3       22
Residual buffer             120        13 to 24     27
Fit registers (each fit)    about 130  5 to 21      record
AMP_MIN chain               10 each    0            25 (second fit)
Flag chain                  4 each     0            L - 1
First-result chain          30 each    lookup + 2   L - 1
==========================  =========  ===========  ==================

The three chains carry values over more than one period. Each advances
once per period at the residue of its write offset and has one stage per
period that its value spans. The AMP_MIN chain has two stages for
N_LANES = 3 and one otherwise, the flag chain three, two, two and one
stages for N_LANES = 3 to 6, and the first-result chain one stage in every
case.

5 Control
=========

A phase counter of the period runs on the free core clock and restarts at
every start. alive[r] marks a pixel started r periods before the current
period, with floor(L / period) + 1 bits that shift at the end of each
period. The strobe of offset t is decoded as phase = t mod period with
alive[t / period] one cycle ahead and registered, so every enable and
operand select of the lane starts at a flop.

The lane's clock is gated by one gdr_clock_gate with the enable start or
any alive bit and the test enable scan_en. The clock runs from a start
until the last pixel has left, including the cycle after result_valid, so
result_valid always falls. All registers except the phase counter and the
start check run on the gated clock.

An immediate assertion checks each start after the first: the phase
counter must read 0, so starts are a multiple of the period apart and never
closer than one period. The asynchronous reset rst_n clears the phase,
alive, the strobes, the residual and divider counters, result_valid and
result_record. The datapath registers have no reset, since every one of
them is written at its offset before it is read for the same pixel.

6 Stage timing
==============

A stage holds one carry-propagate add of up to 21 bits and a multiplexer,
or one table lookup, or two levels of compare. Yosys maps an add to a
ripple carry of about 0.9 ns per bit at ss, and ABC with its default
script turns an explicit prefix tree back into a ripple when nothing stops
it. Every add and compare wider than five bits is therefore a Sklansky
prefix tree (gdr_add) or a carry tree (gdr_compare) whose group terms carry
the keep attribute. The divider forms one radix-4 digit per cycle, because
two chained digits take about 13 ns from register to register at ss even
with these trees. The multiplier's
first stage is a Baugh-Wooley array with six levels of 3:2 compressors and
its second stage a 32-bit prefix add.

The lane was synthesized alone with Yosys (read_slang, synth, dfflibmap,
abc -D 12000 with the ss_100C_1v60 library, lpflow cells excluded) and
timed in OpenSTA at ss with a 12 ns clock, 0.36 ns uncertainty plus 0.2 ns
for the scan multiplexer, 5% derates, ideal clocks and no wires. The
results are listed in the following table.

=======  ======  ==========  ===========================  ======================
N_LANES  Cells   Flip-flops  Worst register-to-register   Path
                             slack (ns)
=======  ======  ==========  ===========================  ======================
3        6,817   988         2.35                         exp2 operand and table
4        6,850   975         2.75                         multiplier stage 1
5        6,798   976         2.87                         multiplier stage 1
6        6,751   971         2.28                         residual mode decision
=======  ======  ==========  ===========================  ======================

The cell counts include the flip-flops and the clock gate. Wires, scan
insertion and placement were not part of this run.

7 Special cases
===============

A clipped first return (peak 1,023) takes its range and edge from the
full-scale run at offset 5 and its amplitude as 4,095. The first fit still
runs, and its result is not used. The residual pass runs in the clearing
mode for a clipped return and for D <= 0. It then drives the exp2 table
with a negative exponent, so g reads zero, and replaces each cleared sample
by zero before the loop. A sample is cleared inside the run and while the
samples keep falling away from it, upwards from the run's end and downwards
from its start.

A return that is not valid reports zero range, amplitude and edge, and the
residual pass still runs. A skipped slot leaves no pixel in the lane's
rounds, so its strobes stay low. A lane with no pixel in flight stops its
clock, and the next start restarts it in the same cycle.
