==============================================================
 design_review.rst | plan review findings and their coverage
==============================================================

1 Findings
==========

The plan was read against the requirements by readers who had no part in it,
in two rounds. Each finding below gives the failing case, its severity, the
fix taken into the specification and the test or run that covers it. The
status column says what has actually been run.

1.1 First round
---------------

The first-round findings are listed in the following table.

=====  ==========================================================  ========  ====================================================  ===============================================  ==========
No.    Failing case                                                Severity  Fix                                                   Test or run                                      Status
=====  ==========================================================  ========  ====================================================  ===============================================  ==========
R1     Lane latency of 57 to 62 cycles exceeds two pixels in       High      Residual relative to k, words fetched ahead, pixels   Schedule check of the model for N_LANES 3 to 6,  open
       flight, so issue slows and one row group in three drops               in flight sized from L, padded collection bus         workload run (rowgroup_cycles at most 4,266)
R2     Unsigned Q4.12 x0 read as signed: returns centred at 8.0 or  High      Residual no longer uses x0, d is signed               Accuracy check, centres 0 to 11.5 step 0.25      open
       more leave the whole profile as a false second return
R3     Clipped run of three gives range 5.5 for 6.0 and a false     High      Centre of the full-scale run, amplitude 4,095,        Accuracy check and workload clipped scenes       open
       second return at 7.4                                                   residual cleared around the run
R4     A bank abandoned for a protocol error is never released,    High      Abandoned bank free at once, any free bank taken      protocol run, four row groups after the error    open
       so every later row group drops
R5     Return centred before slice 0 gives d near -1.5 and a        High      d signed and saturated at 2, only the reported        Accuracy check, centres -0.5, 0, 11, 11.5        open
       remnant that the second fit reports                                    range held, edge flag
R6     Scanned reset synchronizer clears its domain during shift   High      Synchronizers bypassed in the scan modes              Scan shift simulation, sign-off crossings        open
R7     Toggle crossings misread after one domain's reset           High      Handshakes restart at both ends, no event while the   reset runs of the testbench                      open
                                                                             partner is not ready, banks free after any reset
R8     Frame start lost when a frame's first row group drops       High      Done message carries dropped and frame-start flags    backpressure run, pixel reset in mid-frame       open
R9     East zone starts near 68% density and cannot route          High      Lanes split between west and east zones               First placement run, density per zone            open
R10    Stall slack overstated (170 against about 150 cycles)       Medium    Slack derived once from the latencies                 backpressure run at the slack and one over       open
R11    Rotation restarting at lane 0 gives a lane two pixels 16     Medium    Rotation continues across row groups                  Assertion on each lane's start spacing           open
       cycles apart with three or five lanes
R12    met5 straps cannot be fed at the long edges                 Low       Supply pins at the west and east strap ends           Sign-off ir with those feeds                     open
=====  ==========================================================  ========  ====================================================  ===============================================  ==========

1.2 Second round
----------------

The second-round cases are listed in the following table.

=====  ==========================================================  ========  ====================================================  ===============================================  ==========
No.    Failing case                                                Severity  Fix                                                   Test or run                                      Status
=====  ==========================================================  ========  ====================================================  ===============================================  ==========
S1     A DMA stall that is not a multiple of the lane period        High      Free-running slot counter, issue only at a slot       backpressure run with random stalls, lane        open
       makes two pixels of one lane meet in the divider                       start to its owner, stalls skip whole slots           assertion
S2     A clipped return leaves skirts of 203 in the residual and    High      Clearing mode removes the run and the samples that    Accuracy check case, workload clipped scenes     open
       a false second return                                                  keep falling on either side
S3     Near fog peaking at slice 0 with D <= 0 erases the target    High      Clearing mode for D <= 0 keeps the rest as residual   Accuracy check case, workload fog scenes         open
       behind it
S4     A reset of clk_core or clk_pix alone loses AMP_MIN or        High      Configuration sent again when a partner leaves        threshold run with rst_core_n alone              open
       ENABLE, and nothing sends it again                                     reset and after hresetn
S5     The first AHB write after hresetn is answered OKAY and lost  High      hresetn resets the hclk domain directly, release      registers run, access in the first cycle         open
                                                                             synchronous to hclk
S6     Ready flag and event toggle of a reset sender resolve one    High      Receiver holds an event one cycle and drops it if     reset runs with the toggle at 1                  open
       cycle apart and make a false event                                     the ready flag falls then
=====  ==========================================================  ========  ====================================================  ===============================================  ==========
