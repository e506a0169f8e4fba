==============================================================
 verification.rst | gdr top-level testbench and its runs
==============================================================

1 Testbench
===========

The testbench tb/gdr_tb.sv drives the gdr top through its ports alone and
checks every record that leaves on the DMA link. It holds the design once,
as dut, with its default parameters. It reaches no signal inside the design
and writes no file. It runs under Verilator (--binary --timing) as twelve
runs, each selected by a plusarg +test=NAME and, where named, +seed=N.

The four clocks run at their specified periods (clk_core 12.000 ns, clk_pix
16.666 ns, hclk 20.000 ns, clk_scan 40.000 ns), each with a start phase drawn
from the seed. The inputs change 1 ns after the rising edge of their clock,
and the outputs are sampled at the falling edge, so a value sampled there is
the one that the next rising edge takes. scan_mode and scan_en stay low
except in the scan run (section 6), which holds the three functional clocks
low and times every port from clk_scan, with the inputs changing 10 ns after
its rising edge.

Every run starts with all three resets low for 200 ns. rst_pix_n and
rst_core_n are released asynchronously, and hresetn is released with the
address phase of an ID read, which is checked. A watchdog ends each run with
a failure when it overruns its simulated time. The last line is BENCH PASS
only when no check failed.

1.1 Stimulus
------------

The pixel stream sends row groups from tests/cases/workload.pix.hex, six row
groups of 512 columns written by the reference model's case generator. A
row group is 3,072 beats, two slices per beat. Unless a run asks for idle
cycles, beats are continuous, and the next row group follows its
predecessor with no blanking. A frame is a list of row groups whose first
carries pix_sof. Variants of a row group carry a beat out of sequence
(slice 8 unless a run names another), end early at a chosen column or beat,
lack the row start, or start a frame with pix_sof alone. Two further row
groups of clearing-mode profiles are built by the bench itself (section 5).

The AHB-Lite master issues pipelined transfers, back to back where a run
asks for it. It can release hresetn together with the first address phase,
hold ahb_hready low for a wait state of another slave, and issue IDLE, BUSY,
SEQ and byte-sized transfers. dma_ready is high, or low for a stall of a
given length that starts in the cycle after a transfer, or random.

1.2 Scoreboard
--------------

The bench keeps a ledger of every row group sent, with its workload index,
the AMP_MIN and PAR_INJ in force at its frame start (from the writes it made
before it), and its fate. A run changes CTRL or AMP_MIN only at least 2 us
before a frame start, and starts no frame within 2 us of a reset, so that
the copy in force is never in doubt. The bench fails itself when it breaks
this rule. The trials of the scan run break it on purpose and state the fate
and AMP_MIN of their frames from the exact timing of section 6. The fates
are listed in the following table.

==========  =====================================================================
Fate        Meaning
==========  =====================================================================
MUST        Delivered whole.
MAY_DROP    Delivered whole, or dropped. A drop requires the dropped flag on the
            next delivered row group and carries its frame start there.
DROP        Never delivered. Used for a row group abandoned for a protocol error
            and for the drop required by a stall. Flags as for MAY_DROP.
TRUNCATE    Cut by a reset of clk_pix or clk_core after its last beat. An exact
            prefix of its records, possibly none, may leave.
ABSENT      Never captured: sent while not enabled, before the first pix_sof
            after a reset, in progress at such a reset, or without a row start.
==========  =====================================================================

Each record is compared in all 64 bits. Bits 59 to 0 come from
workload_a64.rec.hex or workload_a200.rec.hex, chosen by the AMP_MIN of the
frame. The bench adds the parity flag (bit 60) from PAR_INJ, the row-start
flag (61) on column 0, and on column 0 the frame-start (62) and dropped (63)
flags from the row groups skipped since the last delivered one. The records
of the clearing-mode row groups come from the fit rules (section 5). After a
TRUNCATE or ABSENT row group the dropped flag is not judged, and neither is
the frame-start flag when it would come only from such a row group. A row
group that is delivered while it must not be, is missing while it must come,
or stops early, fails the run.

The DMA link is also checked for dma_valid low while rst_core_n is low, no
unknown value after reset, and a record held unchanged while dma_ready is
low. Every lane has the same latency, so when dma_ready has been high since
24 cycles before the first record of a row group, each further record of it
must leave exactly 8 clk_core cycles after the one before. The AHB-Lite
slave is checked for ahb_hreadyout high and ahb_hresp OKAY in every cycle
after hresetn, ahb_irq known, and ahb_hrdata zero outside the data phase of
a read.

1.3 Throughput figure
---------------------

The specification times a row group from the swap seen in clk_core to the
acceptance of its last record. The swap is not visible at the ports, so the
bench counts the clk_core rising edges from the edge that takes the last
beat of the row group at the pixel port to the edge that transfers its last
record, with dma_ready high. This includes the write bus and the done
synchronizer, about 14 cycles, and so bounds the specified figure from
above. The workload run prints the worst over its row groups as
FIGURE rowgroup_cycles and fails above 4,266.

2 Runs
======

The runs are listed in the following table with the review findings (R1 to
R12) and the second-round cases (S1 to S6) of the design review that each
covers.

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Run
     - Checks
     - Covers
   * - workload
     - Two frames of six row groups, back to back at the full sensor rate, dma_ready high. Every record, no drop, CNT_DONE = 12, STATUS clear. Prints rowgroup_cycles.
     - R1, R2, R3, R5, S2, S3
   * - backpressure
     - Seed 2. Stall trials (section 4). A stall within the slack keeps the first row group of the next frame, one over it drops it, with frame start and dropped flag on the next. STATUS.DROPPED, CNT_DROP after each trial, ahb_irq with IRQ_ENABLE[1]. Random stalls of 1 to 120 cycles, no multiple of 8, at most 128 in any 4,266 cycles, then short random stalls: no drop, records exact. hresetn afterwards leaves no status.
     - R8, R10, S1
   * - protocol
     - Beats before ENABLE and from mid-frame: no error. A beat out of sequence, a row start at column 300, a missing row start, an abandoned first row group of a frame (frame start carried), an early pix_sof, two row starts whose first beat is slice 8 (one at a frame start, one at a plain row start), then four normal row groups, all delivered. STATUS.PROTO_ERR, CNT_DROP = 0. hresetn and rst_pix_n with the protocol-error toggle at 1 leave no status. Then frame starts lost after a reset: rst_pix_n alone and rst_core_n alone, each followed by a frame start cut by slice 6 on its second beat and by one whose first beat is slice 4, then two pix_sor row groups and a frame of one row group. The first pix_sor row group is delivered whole with row_start, frame_start and dropped set in its first record, the second with neither flag, the frame with frame_start alone. STATUS = PROTO_ERR, CNT_DONE = 3 and CNT_DROP = 0 after each.
     - R4, R7, R8
   * - parity
     - PAR_INJ for one frame: parity flag on every record of it, STATUS.PARITY_ERR, CNT_PARITY = 1,024, ahb_irq against IRQ_ENABLE and the clear. A second frame without PAR_INJ and with 30% idle cycles between beats.
     - --
   * - registers
     - Reset values, first-cycle read and write after hresetn, a write whose address phase is in reset, read/write masks, W1C, write clears of the counters, unmapped and aliased addresses, byte size, address bits 1:0, IDLE, BUSY, SEQ, an unselected slave, a wait state of another slave, back-to-back transfers with a read in a write's data phase. Under a stream of parity events: counter clears with the reads around them (exact total of 1,024, a read of 1 after a clear that meets an increment), STATUS W1C against a set (the set wins), back-to-back counter reads step by 0 or 1.
     - S5
   * - threshold
     - AMP_MIN = 200 taken at the next frame start. rst_core_n alone in mid-frame: AMP_MIN read in the first hclk cycle after it, the next frame still at 200, no protocol error. rst_pix_n alone in mid-frame with PAR_INJ: the next frame has the parity flag, AMP_MIN written in the first hclk cycle after it applies.
     - S4, R8
   * - reset_pix
     - 34 rounds of rst_pix_n alone (section 3). No missing, duplicate or phantom row group, STATUS clear and counters consistent after each, CTRL written in the first hclk cycle after it.
     - R7, R8, S6
   * - reset_core
     - The same with rst_core_n alone, AMP_MIN 200 and 64 written in turn in the first hclk cycle. Then rst_core_n with the parity toggle at 1.
     - R7, S4, S6
   * - reset_bus
     - The same with hresetn alone, traffic undisturbed, CTRL written and STATUS read in the first cycle, AMP_MIN back to its reset value at the next frame. Then hresetn with the parity toggle at 1.
     - R7, S5, S6
   * - reset_all
     - The same with all three resets together.
     - R7, S6
   * - clearing
     - 217 clearing-mode profiles (section 5), each in four adjacent columns so that every lane fits it, in one frame of two row groups at AMP_MIN 64 and again at 200. Every record, STATUS clear, CNT_DONE = 4.
     - --
   * - scan
     - Capture mode on clk_scan alone (section 6). Registers with hclk stopped, the first row start taken after the release of rst_core_n and of rst_pix_n, the latency of the CTRL copy and of the next one after back-to-back writes, the AMP_MIN copy against the first issue of a frame, and the row-group done event against the release of hresetn. Seven row groups delivered on clk_scan with every record checked.
     - R6 (in part)

The sign-off command accepts at most twelve runs, so the lost frame starts
close the protocol run. +test=frame_after_reset runs a fifth trial right
after the power-up sequence and CTRL.ENABLE = 1, with no further reset (a
frame start cut by slice 6), and then the same four trials. Each trial releases
its reset, clears STATUS and the counters, and waits 2.5 us, so that the
configuration copy is in force and the first frame start can be taken.

R6 rests on the scan shift simulation, and R9 and R12 on the first
placement run and the IR check, not on this bench. The scan run checks of
R6 only that each reset port drives its domain directly in the capture
mode. R11 is covered by the assertion in gdr_fit_lane on the spacing of a
lane's starts, which is active in every run (a planted violation stops the
run with a failed assertion).

The assertion checks a start only when the lane's reset is high at that
edge of clk_core and at the one before. Without that gate, a simulation
that starts every register at all ones failed at the first clk_core edge
(parity run, 5 ns), before the reset had reached the lane. With it, all
twelve runs pass from an all-ones and from a random start
(+verilator+rand+reset+1 and +2, seed 1, in the build of section 10 with the
RTL synchronizer), the lane bench's bad_spacing trial still stops with a
failed assertion, and the ten unit benches pass. Synthesis drops
assertions, and the synthesized netlist of the edited RTL (make synth into
a folder of its own) has the same 31,973 cells and the same lines as before
the edit. Only the order of its assign lines differs, as it does between
two syntheses of unchanged RTL.

3 Reset rounds
==============

Each round of the reset runs sends a frame and asserts the reset for 100 ns,
the specification's minimum. hresetn is released at the next hclk rising
edge after that, together with the address phase of the first transfer. The
other resets are released asynchronously and the first transfer takes the
first whole hclk cycle after the release.

The rounds sweep two windows in steps of 8 ns, shorter than both clock
periods, with a random part within each step, so that the assertion falls in
every cycle of both handshakes.

* Done handshake: 96 to 200 ns after the clk_pix edge that takes the last
  beat of the second row group of the frame. The done toggle moves 8
  clk_pix cycles (133 ns) after that edge and is taken in clk_core 2 or 3
  cycles later (the line-buffer document, section 4.1). The frame then goes
  on with a third row group, so the reset meets traffic at the pixel port.
  The done toggle is 1 before its move and 0 after.
* Release handshake: 540 to 680 ns before the last record of the first row
  group. The release toggle moves about 53 clk_core cycles before that
  record and is taken in clk_pix 3 or 4 cycles later (the line-buffer
  document, sections 4.2 and 8.2, and the fit schedule, L = 45). The second
  row group is then being written.

Each run has 14 rounds in the done window, 18 in the release window and 2 at
random points of the second row group. After each round the bench waits
3 us and checks STATUS = 0, CNT_DROP = 0, CNT_PARITY = 0 and CNT_DONE within
the row groups that can have been handed over since the last clear, then
clears the status. A row group whose last beat came before the reset is
TRUNCATE, one in progress or sent before the next pix_sof is ABSENT, and
the first frame after the reset must be delivered whole. After hresetn alone
nothing may be lost. A last frame after all rounds must be delivered whole.

The parity toggle is left at 1 by a row group with injected parity errors
that rst_pix_n cuts during its read. Every pixel issued before the reset
leaves, so CNT_PARITY must equal the parity-flagged records delivered, and
the cut is repeated until that count is odd. rst_core_n or hresetn is then
asserted while the block is quiet, and STATUS must stay clear and the
counters unchanged (or zero after hresetn).

4 Stall trials
==============

The line-buffer document (section 8.2) derives the slack as 159 cycles of
issue delay at every clock phase, so that the bank of row group n is free
when the last issue of n comes within 4,260 cycles of its done event, and is
not when it comes 4,262 cycles or more after it. The issue is not visible at
the ports, but the transfer of the last record follows the last issue by
L + 3 cycles (L = 45), and the done event follows the last beat by 8 clk_pix
cycles and 2 or 3 clk_core cycles. From the last beat to the last record,
counted in clk_core edges, row group n must therefore be safe at 4,320
cycles or fewer and drops the next row group but one from 4,327 cycles on.

Each trial sends a frame x, y and a frame z, z2 back to back, holds
dma_ready low during y while x is read, and checks the outcome for z
against the time x took. The stall lengths are 208 (well within the slack:
z must be delivered), 256 (well over it: z must be dropped) and 223 to 239 in
steps of 4, around 231 = 159 + 8 x (16 - ceil((L + 5) / 8)), where a stall
of dma_ready starts to delay the issue once the spare credit is spent. A
stall reaches the issue only in whole slots, so the time x takes moves in
steps, and the trials near the limit show both outcomes. When z is dropped,
z2 must carry the frame start and the dropped flag.

5 Clearing-mode profiles
========================

The workload holds 713 profiles in the clearing mode of section 4.6 of the
specification. Where their falling samples end, 244 of 476 tie or rise by
less than 4, but only 8 of those reach 64, so most faults in the neighbour
comparisons change no record. The bench therefore builds 208 profiles of
twelve samples in which the first return is clipped or has D <= 0. Their records follow
from the fit rules without the logarithm and exponential tables, because
every logarithm that a record needs is exact. L(0) = L(1) = 0, L(2^e) =
256 e and L(513) = 2,304, and X(256 e) = 2^e since TX[0] = 2,048. The kinds
of profile are listed in the following table.

==========================  =====  ==========================================================
Kind                        Count  Shape
==========================  =====  ==========================================================
Clipped run                 80     A run of one to three samples at 1,023, then one to
                                   three samples falling away from it and a tie or a rise
                                   by 1 to 4 to 64, 128, 256, 512 or 513, above or below the
                                   run and ending at every slice. The other side falls once
                                   and stays at zero, or falls to the edge.
Interior peak, D = 0        80     513 at slice 1 to 10 between two samples of 512, or of
                                   512 and 513, then a fall and a tie or a rise on either
                                   side, or a tie at 512 next to the turn.
Edge peak, D < 0            48     512 at slice 0 or 11 beside 0, 1, 2, 4, 8 or 16, then a
                                   short fall and a rise to 64, 128 or 256.
==========================  =====  ==========================================================

The residual of each profile holds at most one nonzero sample r at slice j.
The second fit then gives range2 = 4,096 j and amp2 = X(L(r)) for j = 1 to
10, and range2 = 4,096 or 40,960, amp2 = 1 and the edge flag at slice 0 or
11. The bench computes the first fit, the clearing of section 4.6 and this
second fit for each profile and fails itself if a profile leaves these
bounds. 193 of the profiles keep a second return at AMP_MIN 64, at every
slice from 0 to 11. The 416 records (AMP_MIN 64 and 200) were also compared
with the reference model outside the bench and agree in all 64 bits.

6 Capture-mode trials
=====================

The scan run sets scan_mode high and scan_en low from the start, so every
domain runs on clk_scan and each reset port drives its domain directly.
Every crossing then resolves on a known edge, and the latencies of the
interface document hold exactly. The bench counts clk_scan edges and places
each event on a chosen edge. The trials are listed in the following table.
An edge count of n means the n-th rising edge after the reference edge.

================  =====================================================  ==========  ===========
Trial             Reference edge and event                               Counts      Expected
================  =====================================================  ==========  ===========
rst_core_n        First edge after the release, beat with a row start    0 to 3      taken from 2
rst_pix_n         First edge after the release, beat with a row start    6 to 8      taken from 7
CTRL copy         End of the data phase of CTRL = 0, with CTRL = 1       5, 6,       old copy at
                  written next, edge that decides a row start            14, 15      5, 0 at 6
                                                                                     and 14, 1 at
                                                                                     15
AMP_MIN copy      End of the data phase of a write of AMP_MIN, edge      6, 5        new, old
                  before the first issue of a frame
Row-group done    Last beat of a row group, first edge with hresetn      4 to 7      counted up
                  high                                                               to 6
================  =====================================================  ==========  ===========

A row start is taken when capture is enabled in the copy in force and
clk_pix has seen the ready flag of clk_core. The ready flag rises at the
first edge after a release and crosses a two-stage synchronizer, so after
rst_core_n the first beat taken is the one at edge 2, and capture decides
at the edge after the beat. After rst_pix_n the configuration is sent again
once hclk has seen the ready flag (edge 2). A copy is in force 5 edges
after the write's data phase ends (the request leaves at the next edge and
the receiver takes it at the fourth after that), so the first row start
taken is at edge 7. Each trial follows the row start with a beat out of
sequence, and STATUS.PROTO_ERR then shows whether the row start was taken.

The CTRL trials write 0 and then 1 back to back. The copy of 0 is in force
from edge 5 and its acknowledge frees the sender 4 edges after it crosses
back, so the copy of 1 is in force from edge 14 and not before, although
CTRL held 1 from the second write on.

The AMP_MIN trials need the edge of the first issue of a frame, which is
not visible at the ports. A first frame on clk_scan gives it as the edge of
its first record less L + 4 (L = 45), 3,101 edges after the edge that took
its first beat. The two trial frames start on the same slot phase, so their
first issue comes the same count of edges after their first beat. A write
whose data phase ends 6 edges before that issue sets the AMP_MIN of the
frame, one that ends 5 edges before does not, and every record of both
frames is compared at the AMP_MIN so expected.

The row-group done event is high in the cycle that begins 8 edges after the
edge that takes the last beat (the line-buffer document, section 4.1). The
sender in clk_pix sees hclk ready 2 edges after the first edge with hresetn
high, and for 2 more edges an event waits in its queue before the toggle
moves. An event is therefore counted when hresetn is high from edge 6 or
before, and lost after that. In
each trial hresetn is low for 4 edges (160 ns) and the first transfer after
it writes CTRL = 1, and CNT_DONE is read 40 edges later.

7 Checks seen to fail
=====================

Each check below was seen to fail on a copy of the RTL with one planted
fault, built and run outside the repository. The faults and the first
failure of each are listed in the following table.

=======================================================  ============  ==================================================
Planted fault                                            Run           First failure
=======================================================  ============  ==================================================
Abandoned bank kept busy (gdr_lb_write)                  protocol      a later row group missing
Frame start of a dropped row group not carried           backpressure  frame-start flag missing on the next row group
Lost frame start ignored while waiting (gdr_lb_write)    protocol      pix_sor row group missing, next frame in its place
Event receiver ignores the partner's ready flag          reset_pix     CNT_DONE 2, expected 0 to 1 (phantom done)
(both gates in gdr_event_sync)                           reset_core    STATUS.PARITY_ERR after rst_core_n, toggle at 1
                                                         protocol      STATUS.PROTO_ERR after rst_pix_n, toggle at 1
Event sender ignores the partner's ready flag            reset_bus     CNT_DONE 2, expected 1 (phantom after hresetn)
                                                         protocol      STATUS.PROTO_ERR after hresetn
Configuration not sent again after a partner's reset     reset_core    STATUS.DROPPED (reader stalled, drops)
                                                         threshold     watchdog (first pixel of a frame held)
W1C clear wins over a set in the same cycle              registers     no clear met a set
Counter clear wins over an increment                     registers     947 parity errors counted, expected 1,024
ahb_hready ignored                                       registers     read in the data phase shows the early write
Address bit 11 not decoded                               registers     0x800 reads ID
ahb_hrdata held after a read                             registers     ahb_hrdata not zero outside a read
PAR_INJ not applied                                      parity        parity flag missing
Record FIFO credit 17 (one too many)                     backpressure  a record lost under a stall
Record FIFO credit 6 (issue too slow)                    workload      row groups dropped
A lane start off its slot (assertion)                    parity        failed assertion in gdr_fit_lane
=======================================================  ============  ==================================================

One fault is not caught by these runs: the receiver's second gate alone
(the event held for one cycle and dropped when the ready flag falls then).
In a zero-delay simulation the ready flag and the toggle of a reset sender
reach the receiver in the same cycle, so the case of S6 in which they
resolve one cycle apart cannot arise, and the first gate alone suppresses
every stale event. The runs with random synchronizer resolution of
section 10 catch it.

The checks of the clearing and scan runs and the spacing of the records
were seen to fail on the faults listed in the following table. All but the
last are sign-off mutants (one bit of the RTL inverted or stuck), run with
the bench on the mutated design outside the repository. The last is a
planted fault, and the last but one a wrong placement of the first issue,
given to the bench as an option.

=======================================================  ============  ==================================================
Fault                                                    Run           First failure
=======================================================  ============  ==================================================
Clock of lane 0's clock gate inverted                    workload      column 2 left 7 cycles after column 1
Residual of lane 1: bit 2 of the previous sample stuck   clearing      second return lost in column 3
at 1
hclk mux select stuck at 0                               scan          ahb_hrdata not zero outside a read
Scan bypass of the clk_core reset synchronizer lost      scan          row start at edge 2 after rst_core_n not taken
CTRL sender: acknowledge taken in every cycle            scan          row start at edge 6 after the CTRL writes taken
CTRL sender: held data follows CTRL in every cycle       scan          row start at edge 6 after the CTRL writes taken
AMP_MIN receiver: copy follows the held data             scan          frame at AMP_MIN 64 where 200 was in force
Done sender in clk_pix keeps no waiting event            scan          CNT_DONE 0 with hresetn high from edge 5
First issue placed one edge early or late                scan          records at the other AMP_MIN
Scan bypass of the clk_pix reset synchronizer lost       scan          row start at edge 7 after rst_pix_n not taken
=======================================================  ============  ==================================================

The unit benches of the fit lane and of the registers and crossings run
from scripts/unit_benches.sh, which passes only when every bench's last line
is BENCH PASS. With the lane latency for four lanes set one cycle too long
in a copy of the schedule file, both lane benches of four lanes failed and
the script counted them (4 passed, 2 failed).

8 Results
=========

The runs were made with the sign-off command (--only lock,design,bench) on
the RTL as it stood in the working tree. The results are listed in the
following table, with the processor time that Verilator reports.

==================  ======  ========  ========  ================================================
Run                 Result  Sim time  CPU s     Figures and notes
==================  ======  ========  ========  ================================================
workload            pass    670 us    0.8       12 row groups, 6,144 records, rowgroup_cycles
                                                4,170
backpressure        pass    2.0 ms    2.4       stalls of 208, 223, 227, 231 and 235 cycles
                                                delivered z (x took 4,293 to 4,323 cycles), 239
                                                and 256 dropped it (4,327 and 4,344)
protocol            pass    986 us    0.9       19 row groups sent, 5,632 records
parity              pass    306 us    0.6       2,048 records, 1,024 parity errors counted
registers           pass    163 us    0.3       302 counter trials (52 met an increment), 150
                                                status trials (25 met a set)
threshold           pass    613 us    0.5       AMP_MIN 200 kept through rst_core_n alone, no
                                                protocol error after it
reset_pix           pass    4.0 ms    3.2       34 rounds, 84 row groups sent
reset_core          pass    4.7 ms    3.6       34 rounds, CNT_PARITY 369 (odd) before the last
reset_bus           pass    4.9 ms    5.4       34 rounds, CNT_PARITY 357 (odd) before the last
reset_all           pass    4.0 ms    3.2       34 rounds, 84 row groups sent
clearing            pass    264 us    0.3       208 profiles, 2,048 records
scan                pass    1.70 ms   0.7       11 row-start trials and 7 row groups (3,584
                                                records) on clk_scan, first issue 3,101 edges
                                                after the first beat
==================  ======  ========  ========  ================================================

All runs together took 22 s of processor time, on a machine shared with
other jobs. The table predates the two additions of section 9 (the
slice-8 row starts and nine more clearing profiles). With them all twelve
runs pass again, the protocol run ends at 1.19 ms of its 1.5 ms limit, and
rowgroup_cycles stays 4,170.

With the lost frame starts after a reset (section 2) in the protocol run,
the sign-off command (--only design,bench) passes all twelve runs in 28 s of processor time. The
protocol run sends 39 row groups, checks 12,800 records and ends at 2.03 ms
of its 2.5 ms limit, in 2.3 s, and rowgroup_cycles stays 4,170. Run alone
in the build of scripts/sync_random.sh with SYNC=zero, frame_after_reset
sends 20 row groups, including the power-up trial, and passes in 1.3 s
of processor time. With the writer before the mend it fails in its first
trial (power-up) at 158 us: the pix_sor row group is missing and the next
frame's records arrive in its place.

The sign-off mutant check (--only mutants) on the same tree caught 30 of
the 30 mutants of its draw over all modules and 19 of the 20 in control
logic. The clearing run catches the faults in the residual's neighbour
comparisons, the scan run those in the scan bypass, the clock muxes and the
timing of the crossings, and the record spacing the inverted clock of a
lane's clock gate, which moves that lane's records one cycle earlier into
the output packer.

The one survivor keeps start_sample in gdr_residual from ever being loaded.
The mutant check starts every register at all ones, so start_sample then
holds 1,023, and at the turn of the clearing mode the sample y[k1-1] is
compared with it instead of with y[k1]. Both comparisons clear that sample,
because k1 is the first maximum and so y[k1-1] < y[k1] <= 1,023. From that
start no input tells the mutant from the design. From a start of zeros or a
random one, the workload, protocol and clearing runs all catch it.

The survivor stays listed as equivalent for the start that the mutant check
uses, and no better test is possible. The specification clears y[k1-1] at
the turn whenever y[k1-1] < y[k1], which always holds because k1 is the
lowest index of the greatest sample, so any neighbour value of y[k1] or more
gives the same record. With its load stuck, start_sample keeps 1,023, and
the ports give no way to put a lower value into it. The mutant check was
not run again after the additions of section 10, because the bench is
unchanged and the only RTL edit is inside an assertion, which the check
drops.

The threshold run first
failed with STATUS.PROTO_ERR set after rst_core_n alone, because the capture
unit ran on through the core reset and flagged the row group that the next
pix_sof cut short. The capture unit now waits for pix_sof while clk_core is
in reset, and the run passes.

9 Netlist checks
================

Three short scripts of the project check netlists where the bench does
not reach. The results are listed in the following table.

=========================  ===========================  ==============================  =========
Script                     Netlist                      Checks                          Result
=========================  ===========================  ==============================  =========
scripts/xcheck.sh          synthesized (1_synth.v)      four-state run in Icarus from   pass, 5 s
                                                        an unknown state; no unknown
                                                        dma_valid, ahb_hreadyout,
                                                        ahb_hresp or ahb_irq for 400
                                                        clk_core cycles after the
                                                        resets
scripts/check_chains.tcl   placed database, run g       ten chains, every scan flop     pass, 2 s
                                                        once, within 10%, lockups,
                                                        synchronizer stages adjacent
scripts/scan_flush.sh      placed netlist, run g        a numbered marker through       pass, 35 s
                                                        every chain in Icarus, resets
                                                        held inactive, scan_mode and
                                                        scan_en high, 768 cycles
=========================  ===========================  ==============================  =========

The four-state run holds dma_ready low, so an unknown dma_valid cannot
clear itself. It uses an SRAM model of the project's own in tb/, because
the kit's model does not compile in Icarus. It was seen to fail on a copy
of the netlist with the reset pin of u_out_pack.dma_valid_reg tied
inactive (dma_valid unknown in 400 of 400 samples). The flush was seen to
fail on links swapped within a chain (length 657 against 667) and between
chains, and on an open SCD pin (102 unknown bits). scripts/own_checks.sh runs these
checks, the clock report, the macro pin report, the hold report, the GDS
antenna check and the utilization on the final design under keys of the open list. A failing check is open while
signoff/pending lists its key, and a listed key whose check passes fails
the run; that was seen with scan_chains listed while the chains passed.
Coverage of the RTL
measured by the sign-off command is 100% of 1,432 lines and 909 branches
after the two stimulus additions above (99.8% and 99.9% before them).

The macro pin report (scripts/macro_pins.tcl) gives the worst setup and
hold slack of each input pin group of every macro, in each mode at ss, tt
and ff, as estimates, because the macro has a typical view only. It fails
on a negative slack, on an input bit without a setup or hold check unless
a tie cell drives it (web0 and wmask0), and on a worst check whose clock
uncertainty is below the hold figure that the constraints give the macro
clock pins, or below 3% of the period for setup. It was seen to fail on
the repaired clock-tree database (6_3_capture) of run y (e3f7b6b),
read with a copy of the constraints without the uncertainty lines of the
macro clock pins.

The GDS antenna check (scripts/antenna_gds.py) measures the antenna
ratios of the final GDS, with the kit's layouts of the cells and the
macros in it, against the technology LEF's rules. check_antennas reads
the database, where a macro is only its LEF and a cell only its LEF's
antenna areas; the kit's LEF gives the diode cell 0.4347 um2 of gate area
beside its diffusion area, so check_antennas takes every diode on a net
as gate area too, while the layout has no gate there. The check extracts
the layout once for each routing layer, with the connections made up to
that layer, so a driver or diode counts only from the layer that joins
it to the gate, and for each net of the top cell it compares the side
area of that layer's metal (perimeter times the LEF's thickness) and the
area of the cut layer on it, over the gate area (poly over diffusion),
with the LEF's piecewise-linear limit at the net's diffusion area. Nets
inside a macro or a cell are left to the kit, and a net with over 1,000
um2 of diffusion is a supply net (tie cells join their loads to the
supply through poly) and is left out. On a single flop with a via stack
and a met4 wire and a driver joined through met5 it gave the same ratios
as check_antennas (1,929.7 on met4 against 400, 5,767.4 on met5 against
2,956.4). CI builds two layouts of one flop whose D pin carries a met4
wire without a driver (tests/antenna_gds/run_cases.py): the check fails
the 400 um wire (ratio 5,085.7 against 400, naming the net and pin) and
passes the 10 um one. On run aa's routed database it found 39 nets
over a limit: the four nets that a GDS measurement had shown on a build
of f10337a (net407 at u_out_pack.store[4][37]_reg/SCD, 4,714.8 on met4
against 3,130.3; net5838, net5246 and net5603 at the D pins of
u_lb_write.sram_wdata[153], [125] and [165]) and every net that
check_antennas finds once the diode's gate area is taken out, except ten
nets into macro inputs, whose layout has more gate than the 0.06 um2 that
the flow's copy of the macro LEF states (record of run aa, section 2).
The flow's antenna stage runs it with a 10% margin, and the own checks
run it on the final GDS without one.

scripts/lef_gate_areas.py lists the signal input pins of a LEF that
state no ANTENNAGATEAREA, since check_antennas passes any wire into such
a pin. Every input of the kit's cell LEF states one; the kit's macro LEF
states none on its 59 inputs, and CI sees the script fail on it. The own
checks run it on the cell LEF and on the routing stage's copy of the
macro LEF, which gives each input 0.06 um2.

The hold report (scripts/hold_report.tcl) takes every hold buffer of the
final database, an instance that repair_timing named hold<N>. It assigns the
buffer to a crossing, a macro pin, a scan link or a functional path by its
real loads, which antenna diodes are not, and to the mode and stage that
inserted it. scripts/hold_stages.tcl lists the hold buffers of each stage
database from 6_cts to 7_3_eco_capture in a short session of its own, and a
buffer belongs to the stage from which its name is present in every later
database. Func is repaired in 6_1_func, 7_1_eco_func and 7_1_eco_slew (the
slew stage repairs func hold before its slew repairs), shift in 6_2_shift
and 7_2_eco_shift, and capture in 6_3_capture and 7_3_eco_capture. Each mode
is repaired at ss, tt and ff together, and repair_timing does not record
which corner needed a buffer, so no buffer is assigned to a corner and the
total is held under 8% of the standard-cell area over all modes and
corners. The report fails when a buffer is first named in a stage that
repairs no mode (6_cts, 7_route or 8_final), when the stage list has a gap
or when a stage database cannot be read. It was seen to fail with
7_2_eco_shift left out of the stage list, on the release run's 8_final
(hold7432 first named in 8_final) and on run h's shift ECO database read as
the final database (5 buffers), and on a list without 6_1_func. Its results
are listed in the following table.

=========================  ======  ======  =======  ======  =========  ==========
Final database             func    shift   capture  total   area um2   % of cells
=========================  ======  ======  =======  ======  =========  ==========
run g, 8_final             70      5       0        75      713.2      0.150
run h, 7_2_eco_shift       201     35      1        237     2,541.2    0.482
run i, 8_final             156     4       0        160     1,567.8    0.299
=========================  ======  ======  =======  ======  =========  ==========

Run g has no ECO stages. Run h's ECO rounds for func and shift added 0 and 5
buffers, and its capture round and final stage were not run. In run i the ECO rounds added 1 buffer in func, 1 in shift and none in capture,
and no stage removed one.

10 Synchronizer resolution
==========================

Every crossing of the block enters its receiving domain through a two-stage
gdr_sync, for a toggle, a ready flag or the release of a reset. In the runs
above that synchronizer has no spread of delay, so the ready flag and the
event toggle of a reset sender always reach the receiver in the same cycle.
scripts/sync_random.sh (make sync-random, and a step of make ci) therefore
builds the testbench a second time with tb/gdr_sync_random.sv in place of
rtl/gdr_sync.sv, with every RTL file and the bench unchanged. In the model, a
change of the input, or a release of the asynchronous reset, that came after
the previous clock edge resolves at random to the old or the new value at
the next edge, so it leaves the synchronizer one cycle late in about half of
the cases. A change in the same time step as an edge counts as after it, as
in the RTL, so inputs from the same clock keep their exact latency.

Every change in the cycle before the edge is drawn, not only one within a
flip-flop's aperture. This reaches the case of S6 in most reset rounds, and
it is more pessimistic than silicon, because two inputs that change in the
same receiving cycle may also resolve in either order. The option
+sync_window=NS narrows the draw to changes within NS before the edge, and
the script does not use it.

tb/gdr_sync_monitor.sv binds a counter into every gdr_event_sync. It counts
the events that the receiver's ready gate drops and, among them, the splits,
in which the held edge is the toggle's own move to its reset value at the
instant its ready flag fell. The other drops are events that a sender made
just before its reset. +sync_verbose prints every drop with its receiver.
The build uses the four-state bench's SRAM model,
which keeps the kit model's timing, and bench models of the clock gate and
clock mux cells. It takes about 4.5 minutes and is kept while its sources
stay the same.

The script runs protocol, registers, threshold and the four reset runs with
seeds 1 to 5, each seed given to the bench (+seed) and to the model's draws
(+verilator+seed). A run passes when the bench ends with BENCH PASS and exits
0 with no error or failed assertion, and the script fails unless the runs
together make at least one split. The workload, backpressure, clearing and
scan runs are left out. The first two judge figures that allow the done
synchronizer only 2 or 3 cycles, and the last two have no crossing that the
model changes.

The results of one script run on the working tree, and of the same runs with
the RTL synchronizer (SYNC=zero), are listed in the following table. Splits
and drops are given per seed, and the processor time for the five seeds.

==========  ======  ===================  ================  ==================  ======
Run         Result  Splits, random       Drops, random     Drops, zero-delay   CPU s
==========  ======  ===================  ================  ==================  ======
protocol    5 of 5  1, 0, 2, 1, 1        1, 0, 2, 1, 1     0, 0, 0, 0, 0       8.9
registers   5 of 5  1, 1, 3, 1, 0        1, 2, 3, 1, 0     0, 0, 0, 0, 0       1.8
threshold   5 of 5  1, 0, 2, 2, 1        1, 0, 2, 2, 1     0, 0, 0, 0, 0       4.9
reset_pix   5 of 5  16, 27, 22, 21, 19   19, 30, 25, 24,   5, 5, 4, 5, 5       25.8
                                         25
reset_core  5 of 5  9, 22, 18, 17, 10    10, 24, 20, 18,   2, 2, 0, 2, 3       27.3
                                         12
reset_bus   5 of 5  16, 17, 12, 9, 13    16, 17, 12, 9,    0, 0, 0, 0, 0       39.9
                                         13
reset_all   5 of 5  0, 0, 0, 0, 0        0, 0, 0, 0, 0     0, 0, 0, 0, 0       25.7
==========  ======  ===================  ================  ==================  ======

All 35 runs pass in both builds. The random build made 265 splits and the
zero-delay build none, and each script run took about 5 minutes, most of it
the build. reset_all makes no split, because every receiver is reset
together with its sender.

With the lost frame starts added to it, the protocol run passed again in
the random build with seeds 1 to 5, making 1, 5, 3, 4 and 4 splits in 14.5 s
of processor time for the five seeds. frame_after_reset with its power-up
trial, run the same way, passed with 5, 2, 3, 3 and 2 splits.

The script was seen to fail on a copy of the RTL (RTL=folder) whose
gdr_event_sync keeps only the first gate (event_pulse = event_held), the
fault that section 7 lists as not caught. reset_pix failed on all five
seeds, first with CNT_DONE 2 where 0 to 1 was expected (a phantom done after
rst_pix_n), and protocol on four, with STATUS.PROTO_ERR or CNT_DONE after
rst_pix_n with the protocol-error toggle at 1. The script ended with 26
passed, 9 failed and exit status 1. The same copy passes all 35 runs with
SYNC=zero.

11 Open points
==============

The following are not checked, or are checked less tightly than they could
be.

* A row group lost to a reset sets no dropped flag (specification, section
  5), and the bench leaves that flag unjudged on the first row group after a
  reset.
* The lost frame starts of the protocol run follow rst_pix_n alone and
  rst_core_n alone. The one after power-up is tried only in
  frame_after_reset, which is not among the sign-off command's twelve
  runs. Each trial sends its frame start 2.5 us after the release, so a
  frame start lost in the first cycles in which capture can take one is not
  tried either. The cut is always a slice out of sequence, and a cut by
  another row start, or after idle cycles, is not tried.
* The stall limit is judged through the time the stalled row group took,
  with a band of 6 cycles (4,321 to 4,326) in which either outcome passes.
  The band covers the done synchronizer's 2 or 3 cycles and the clock phase.
* The counters' wrap at 16 bits needs 65,536 events and is not run.
* The drop toggle is not forced to 1 before hresetn. The backpressure run
  ends its trials with an even number of drops on the seed used.
* The shift mode, the capture mode with scan_en high, and N_LANES other
  than 4 are not run by this bench. The scan run checks the capture-mode
  latencies only at the edges placed in section 6.
* The comparison at the turn of the clearing mode always clears y[k1-1]
  (section 8), so start_sample and its comparison add no function.
* The random synchronizer runs (section 10) leave out the workload,
  backpressure, clearing and scan runs. Only reset_pix and protocol catch the
  loss of the receiver's second gate. In reset_core and reset_bus the splits
  fall on the bank release, the configuration acknowledge and the
  configuration request (seen with +sync_verbose, seed 2), whose phantom
  events change nothing that these runs see at the ports.
* The AMP_MIN trials place the first issue of a frame from the first record
  and L = 45. A change of the lane latency needs the bench's lane_latency
  moved with it, or the trials fail.
* The reset windows are placed from the latencies of the line-buffer
  document and the fit schedule. A change of those latencies needs the
  windows moved with it.
