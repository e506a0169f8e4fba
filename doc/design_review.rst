==============================================================
 design_review.rst | plan review findings and their coverage
==============================================================

1 Findings
==========

The plan was read against the requirements by readers who had no part in it,
in two rounds. Each finding below gives the failing case, its severity, the
fix taken into the specification and the test or run that covers it. The
status column says what has actually been run: closed means that the named
test or run was made and passed, and open that it has not been run yet.

1.1 First round
---------------

The first-round findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Lane latency of 57 to 62 cycles exceeds two pixels in flight, so issue slows and one row group in three drops
     - High
     - Residual relative to k, words fetched ahead, pixels in flight sized from L, padded collection bus
     - Schedule check of the model for N_LANES 3 to 6, workload run (rowgroup_cycles at most 4,266)
     - closed
   * - R2
     - Unsigned Q4.12 x0 read as signed: returns centred at 8.0 or more leave the whole profile as a false second return
     - High
     - Residual no longer uses x0, d is signed
     - Accuracy check, centres 0 to 11.5 step 0.25
     - closed
   * - R3
     - Clipped run of three gives range 5.5 for 6.0 and a false second return at 7.4
     - High
     - Centre of the full-scale run, amplitude 4,095, residual cleared around the run
     - Accuracy check and workload clipped scenes
     - closed
   * - R4
     - A bank abandoned for a protocol error is never released, so every later row group drops
     - High
     - Abandoned bank free at once, any free bank taken
     - protocol run, four row groups after the error
     - closed
   * - R5
     - Return centred before slice 0 gives d near -1.5 and a remnant that the second fit reports
     - High
     - d signed and saturated at 2, only the reported range held, edge flag
     - Accuracy check, centres -0.5, 0, 11, 11.5
     - closed
   * - R6
     - Scanned reset synchronizer clears its domain during shift
     - High
     - Synchronizers bypassed in the scan modes
     - Scan shift simulation, sign-off crossings
     - closed, run 2026-12-23-g
   * - R7
     - Toggle crossings misread after one domain's reset
     - High
     - Handshakes restart at both ends, no event while the partner is not ready, banks free after any reset
     - reset runs of the testbench
     - closed
   * - R8
     - Frame start lost when a frame's first row group drops
     - High
     - Done message carries dropped and frame-start flags
     - backpressure run, pixel reset in mid-frame
     - closed
   * - R9
     - East zone starts near 68% density and cannot route
     - High
     - Lanes split between west and east zones
     - First placement run, density per zone, routing
     - closed, run 2026-12-23-g
   * - R10
     - Stall slack overstated (170 against about 150 cycles)
     - Medium
     - Slack derived once from the latencies
     - backpressure run at the slack and one over
     - closed
   * - R11
     - Rotation restarting at lane 0 gives a lane two pixels 16 cycles apart with three or five lanes
     - Medium
     - Rotation continues across row groups
     - Assertion on each lane's start spacing
     - closed
   * - R12
     - met5 straps cannot be fed at the long edges
     - Low
     - Supply pins at the west and east strap ends
     - Sign-off ir with those feeds
     - closed, run 2026-12-23-g

1.2 Second round
----------------

The second-round cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - A DMA stall that is not a multiple of the lane period makes two pixels of one lane meet in the divider
     - High
     - Free-running slot counter, issue only at a slot start to its owner, stalls skip whole slots
     - backpressure run with random stalls, lane assertion
     - closed
   * - S2
     - A clipped return leaves skirts of 203 in the residual and a false second return
     - High
     - Clearing mode removes the run and the samples that keep falling on either side
     - Accuracy check case, workload clipped scenes
     - closed
   * - S3
     - Near fog peaking at slice 0 with D <= 0 erases the target behind it
     - High
     - Clearing mode for D <= 0 keeps the rest as residual
     - Accuracy check case, workload fog scenes
     - closed
   * - S4
     - A reset of clk_core or clk_pix alone loses AMP_MIN or ENABLE, and nothing sends it again
     - High
     - Configuration sent again when a partner leaves reset and after hresetn
     - threshold run with rst_core_n alone
     - closed
   * - S5
     - The first AHB write after hresetn is answered OKAY and lost
     - High
     - hresetn resets the hclk domain directly, release synchronous to hclk
     - registers run, access in the first cycle
     - closed
   * - S6
     - Ready flag and event toggle of a reset sender resolve one cycle apart and make a false event
     - High
     - Receiver holds an event one cycle and drops it if the ready flag falls then
     - reset and crossing runs of the testbench with random synchronizer resolution, five seeds (scripts/sync_random.sh)
     - closed

1.3 Revised outline and clock plan
----------------------------------

The revised outline, zones and clock plan of the closure pass were read
again against the requirements before it was built. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - At 0.30 to 0.43 pF/mm of extracted wire a clkbuf_16 stage drives only 0.3 to 0.9 mm at ss, so lanes at both ends of the strip sit 4.35 mm from the clk_core pin and reach 4.1 to 5.2 ns
     - High
     - Every lane east, the macro block centred, chains of 1.25 mm segments along corridors
     - Own clock report on the extracted SPEF at ss, tt and ff
     - open, run 2026-12-24-r (the signed-off database, view SPEF, views check): ss 3.284 to 4.047 ns on clk_core and 3.267 to 4.070 ns on clk_pix; tt and ff meet 3.5 ns (run m, release 1.0: 3.320 to 4.045 and 3.490 to 4.070 ns); a clkbuf_16 chain stage costs about 0.64 ns/mm at ss (record 2026-12-23-k-release, section 5)
   * - L2
     - An east-west spine cannot use met4, which carries the grid's straps, so it lands on met3 beside the buses
     - Medium
     - A met3 corridor kept clear, and the estimate calibrated on extraction
     - Correlation record, clock report
     - open: the estimate is calibrated (record 2026-12-23-h-calibration); the spacing rule on the spine nets was dropped by the router where it overflowed, so the corridor is not kept clear
   * - L3
     - Delay cells that match the clk_scan trunk at ss scale 2.8 times to ff against 2.2 for a loaded clkbuf_16, so the east muxes see clk_scan 0.3 to 0.6 ns early at ff and scan-mode skew reaches 0.75 to 1.05 ns
     - Medium
     - The east muxes take clk_scan through an out-and-back copy of the trunk
     - clk_scan clock report at three corners, sign-off hold in shift and capture
     - closed for hold, runs 2026-12-23-i, m and 2026-12-24-r (shift and capture hold met at ss, tt and ff; run r +0.032 ns at ff, signed off); clk_scan spreads over 1.620 ns at ss in run r's view SPEF (1.344 ns in run m), which stays open
   * - L4
     - Sign-off's utilisation figure is read on the final layout (about 48%), and a wide die goal would admit 43% to 47% at the start
     - Low
     - Own check at the floorplan stage, 44% to 46%, and the narrowed die goal
     - Own utilization check, sign-off goals
     - closed, run 2026-12-23-i (44.94%, die 6,100,233 um2)

1.4 Inverter spines
-------------------

The clock plan of spines of single clkinv_16 repeaters was read against
the requirements and the spine-stage model before it was built. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - A clkinv_16 input is five times a clkbuf_16 input, so taps made of clkinv_16 raise a 1.5 mm tap stage from 0.37 to 0.56 pF, its slew to about 0.62 ns and its delay to about 0.80 ns, and the far clk1 sinks to about 3.53 ns
     - High
     - Taps of clkbuf_16 (0.0075 pF) on stages with the clock's sense and clkinv_4 (0.0103 pF) on inverted stages, tap stages of at most 1.2 mm, no taps on the far chain, the tree stage failing on a spine stage over 0.45 ns of slew at ss
     - Stage model with each stage's loads, the tree stage's spine table, sign-off electrical, own clock report at ss
     - closed by run y (release 1.2): clock report on the view SPEF 2.959 to 3.338 ns on clk_core and 2.905 to 3.144 ns on clk_pix at ss, sign-off electrical 28 of 28
   * - C2
     - Whole clkbuf_16 delay stages after the hclk mux scale from ss to ff unlike a loaded spine, so hclk lands about 0.2 ns from the far clk_core sinks at tt and ff, and trees accepted at 0.55 ns each in func give clk_scan 0.73 ns
     - Medium
     - Each functional tree built to 0.4 ns, hclk padded with an even number of clkinv_16 stages driving wire along the north channel and trimmed by the pad's length
     - clk_scan clock report for each tree at ss, tt and ff
     - closed by run y on the view SPEF: in shift and capture clk_core 0.379, clk_pix 0.238 and hclk 0.021 ns within the trees and 0.100 ns between them at ss (0.032 tt, 0.026 ff), clk_scan 0.379, 0.241 and 0.186 ns
   * - C3
     - A wrong sense passes timing, the flush and the gate-level simulation: a read-staging register clocked on the falling edge still takes the same word, and a trunk copy of five stages against six inverts only the east muxes
     - Medium
     - The copy keeps the trunk's stage count, and a sense check walks the tree from each port in the tree stage and in the clock report (scripts/clock_sense.tcl)
     - The sense check failing on two planted databases (a tap of the other sense, a copy stage of the other sense), passing on the final database
     - closed: both planted databases fail both sense items and the unplanted tree stage passes (run s record, section 2); on run y's final database both sense items pass in every mode and corner

2 Notes on the status
=====================

The accuracy and schedule checks of the reference model cover R1, R2, R3,
R5, S2 and S3. The workload run measured rowgroup_cycles of 4,170 against
4,266 (R1). The backpressure run judges the stall limit through the time
the stalled row group took, with a band of six cycles for the synchronizers
and the clock phase (R10), because the slack of 159 clk_core cycles is
defined inside the block. The lane's assertion on start spacing is active in
every run of the testbench (R11, S1).

S6 is closed by scripts/sync_random.sh (make sync-random), which runs the
protocol, registers, threshold and four reset runs of the top-level
testbench with seeds 1 to 5 and a synchronizer model that takes each change
one cycle late at random. All 35 runs passed, and the ready flag and toggle
of a reset sender resolved one cycle apart 265 times, against none with the
zero-delay synchronizer. With the receiver's second gate removed in a copy
of the RTL, reset_pix failed on every seed and protocol on four of five.
The unit bench of the registers and crossings also runs with a synchronizer
model that resolves at random near the clock edge, and that run reaches the
case and passes.

R6 is closed by the scan flush of run 2026-12-23-g. Every chain shifts a
numbered marker from scan_in to scan_out with the resets held inactive, the
reset synchronizers among the shifted flops, and no flop of any domain is
cleared on the way. R9 is closed by the same run: every zone started at
26% density or less and every lane region at 50%, global routing ended
without overflow and detailed routing without a violation. R12 is closed
by the sign-off run of run 2026-12-23-g: fed only at the met5 strap ends on
the west and east edges, with 5 mW for each macro, each rail drops 8.5 mV
(0.47%) at 127.7 mW.
