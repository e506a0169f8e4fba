==============================================================
 2026-12-25-spine-trial.rst | spine stage delay by wire and drive
==============================================================

The clock targets at ss (insertion 3.5 ns, skew 0.6 ns) stay open after
three attempts (runs g, h and i to m; release 1.1 keeps run m's trees).
This trial looks for a fourth that can close them. It is a timing model
of a spine alone, not a run of the flow: scripts/trials/spine_stage_delay.py
(an analysis script) builds a chain of clkbuf_16 stages, P buffers in
parallel per stage, each driving L um of wire cut into ten RC segments,
and times it with OpenSTA on the ss Liberty. The met3 values are run h's
calibrated ss clock wire (record 2026-12-23-h-calibration); 0.15 pF/mm
is the corridor kept clear that the closure plan named; met5 takes its
LEF resistance (1.6 um wide), and its capacitance has not been measured
on this design. Output of `python3 scripts/trials/spine_stage_delay.py`
(second stage: one buffer and one wire; slew at the far end of the wire):

.. code-block:: text

   wire                   drive  L (um) stage (ns)  ns/mm slew (ns)
   met3, calibrated ss        1    1000      0.597  0.597     0.360
   met3, calibrated ss        1    1500      0.801  0.534     0.534
   met3, calibrated ss        2    1500      0.639  0.426     0.547
   met3, calibrated ss        3    2000      0.730  0.365     0.744
   met3, 0.15 pF/mm           1    1500      0.619  0.413     0.377
   met3, 0.15 pF/mm           2    2000      0.623  0.312     0.516
   met5, 0.15 pF/mm           1    2000      0.712  0.356     0.472
   met5, 0.15 pF/mm           2    1500      0.461  0.307     0.375
   met5, 0.15 pF/mm           2    2000      0.546  0.273     0.484
   met5, 0.15 pF/mm           3    2000      0.495  0.247     0.495
   (27 cases in all; the rest as the script prints them)

What it shows:

* The model reproduces the built spines: a single clkbuf_16 on
  calibrated met3 costs 0.60 ns a millimetre at 1 mm stages, against
  about 0.64 ns measured on run m's extracted spines.
* On met3 the far-end slew is set by the wire's resistance: a 1.5 mm
  stage reaches 0.53 to 0.56 ns at ss whatever the drive, over the
  0.5 ns limit, so met3 stages stay near 1.25 mm and near 0.55 to 0.6
  ns a millimetre. Paralleled drivers cut the delay but not the slew.
* On met5 (about a seventeenth of met3's resistance per micrometre) the
  slew stays under 0.5 ns at 2 mm, and two paralleled clkbuf_16 give
  0.27 to 0.31 ns a millimetre at 0.15 pF/mm. Over the 3.2 to 3.9 mm
  from the clock ports to the far sinks that is about 1 ns less than the
  present spines, which would bring the latest sinks at ss (4.08 and
  4.11 ns in release 1.1) under 3.5 ns if the local trees stay as they
  are.

A fourth attempt would therefore run each long spine on met5 between
the grid's horizontal straps (3.2 um straps at a 27.2 um pitch leave
24 um gaps), in 1.5 to 2 mm stages of two clkbuf_16 with joined outputs,
with via stacks down to the taps. Open questions before it: the
extracted capacitance of met5 beside the straps; whether sign-off's
structure and LVS checks accept two drivers joined on one net (a
clkbuf_16 pair could be replaced by one driver per half-length if
not); and that the abstract's met5 obstruction already keeps the parent
off the block's met5. It needs a new clock tree, routing and ECO rounds
(about six hours of flow and a sign-off) and was not started in this
session.
