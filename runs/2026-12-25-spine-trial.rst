==============================================================
 2026-12-25-spine-trial.rst | spine stage delay by repeater
==============================================================

The clock targets at ss (insertion 3.5 ns, skew 0.6 ns) stay open after
three attempts (runs g, h and i to m; release 1.1 keeps run m's trees).
This trial looks for a fourth that can close them. It is a timing model
of a spine alone, not a run of the flow: scripts/trials/spine_stage_delay.py
(an analysis script) builds a chain of repeater stages, each driving L um
of wire cut into ten RC segments, and times it with OpenSTA on the ss
Liberty (sky130_fd_sc_hd__ss_100C_1v60). The met3 values are run h's
calibrated ss clock wire (record 2026-12-23-h-calibration), 3.12e-4
kohm/um and 2.19e-4 pF/um.

1 clkbuf_16 stages by wire and drive
====================================

The first version of the script (commit b5f009a) timed chains of
clkbuf_16, P buffers in parallel per stage. Besides calibrated met3 it
took 0.15 pF/mm for the corridor kept clear that the closure plan named,
and met5 with its LEF resistance (1.6 um wide) and a capacitance that has
not been measured on this design. Its output at that commit (second
stage: one buffer and one wire; slew at the far end of the wire) is
shown below. Run again at b5f009a on the same kit, it printed the rows
shown.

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
   (27 cases in all; met5 rows not applicable, see 1.1)

What it shows:

* The model reproduces the built spines: a single clkbuf_16 on
  calibrated met3 costs 0.60 ns a millimetre at 1 mm stages, against
  about 0.64 ns measured on run m's extracted spines.
* On met3 the far-end slew is set by the wire's resistance: a 1.5 mm
  stage reaches 0.53 to 0.56 ns at ss whatever the drive, over the
  0.5 ns limit, so met3 stages stay near 1.25 mm and near 0.55 to 0.6
  ns a millimetre. Paralleled drivers cut the delay but not the slew.
* The met5 rows (0.27 to 0.31 ns a millimetre with two paralleled
  clkbuf_16 at 0.15 pF/mm, under 0.5 ns of slew at 2 mm) are kept as
  they were printed and do not apply to this design.

1.1 Met5
--------

Met5 spines are not allowed. Signals route on met1 to met4 and met5
carries the power grid alone (specification, section 9, and floorplan,
sections 2 and 9), and the block's sign-off limits set met4 as the top
routing layer. The fourth attempt that this record first proposed, met5
stages of two clkbuf_16 between the grid's horizontal straps, is
withdrawn. The present script has no met5 case, and the met5 rows above
come from its version at commit b5f009a.

2 clkinv_16 repeaters with taps
===============================

Most of a clkbuf_16 stage's delay lies in the buffer's two internal
stages, a small inverter driving the large one that charges the wire. A
clkinv_16 is the large stage alone, so a chain of single clkinv_16
repeaters saves the small stage's delay at every repeater. Its input is 0.038 pF at ss against 0.0075 pF
for clkbuf_16, and the next tree puts taps on the near stages, so each
stage is timed here with its taps. The stages are 1.0 to 1.5 mm long and
the tree stage refuses a spine net over 0.45 ns of slew at ss.

The script now takes the repeater cell (clkbuf_16 or clkinv_16, one cell
per stage) and the taps of a stage, and times five repeaters. Because an
inverter chain alternates rising and falling stages, the stage delay is
the mean of stages 2 and 3 (output of repeater 1 to output of repeater
3, halved) and the slew is the worse of the two far-end slews (inputs of
repeaters 3 and 4). Taps are tap cells in the netlist, with open
outputs, on the wire's nodes at 0.1, 0.2, 0.3, 0.4, 0.6, 0.7, 0.8 and
0.9 of its length, so their pin capacitances come from the Liberty. The
load is the capacitance that OpenSTA reports on the driving pin (wire,
next repeater and taps), the larger of the two stages, since clkinv_16
inputs differ slightly between rise and fall. The script fails when sta
fails or its report lacks one of the pins read (seen to fail with a
failing sta, a missing report, a cut report and a netlist with a
missing cell).

The wire is now ten pi segments with its full resistance. The version
at b5f009a joined the driver to the first of its ten nodes, so its wires
carried nine tenths of their resistance. On calibrated met3 that moves
the single clkbuf_16 rows from 0.597 to 0.599 ns at 1.0 mm and from
0.801 to 0.804 ns at 1.5 mm, with slews from 0.360 to 0.363 ns and from
0.534 to 0.539 ns. The second wire, met3 at 0.19 pF/mm, is assumed for
a spine net with twice the spacing rule and has not been measured by
any extraction of this design.

The script was run from the repository as follows, with at most four sta
processes at a time.

.. code-block:: text

   python3 scripts/trials/spine_stage_delay.py /var/cache/trial-spine-model

It printed the following table (load in pF per stage, stage delay and
slew at ss).

.. code-block:: text

   repeater   wire                 taps         L (um) load (pF) stage (ns)  ns/mm slew (ns)
   clkbuf_16  met3, calibrated ss  none           1000     0.227      0.599  0.599     0.363
   clkbuf_16  met3, calibrated ss  none           1200     0.271      0.679  0.566     0.432
   clkbuf_16  met3, calibrated ss  none           1500     0.336      0.804  0.536     0.539
   clkbuf_16  met3, calibrated ss  8 clkbuf_16    1000     0.290      0.707  0.707     0.457
   clkbuf_16  met3, calibrated ss  8 clkbuf_16    1200     0.334      0.789  0.658     0.527
   clkbuf_16  met3, calibrated ss  8 clkbuf_16    1500     0.400      0.916  0.611     0.636
   clkbuf_16  met3, calibrated ss  8 clkinv_16    1000     0.554      1.130  1.130     0.851
   clkbuf_16  met3, calibrated ss  8 clkinv_16    1200     0.597      1.207  1.006     0.924
   clkbuf_16  met3, calibrated ss  8 clkinv_16    1500     0.663      1.325  0.883     1.039
   clkbuf_16  met3, 0.19 pF/mm     none           1000     0.198      0.549  0.549     0.320
   clkbuf_16  met3, 0.19 pF/mm     none           1200     0.236      0.619  0.516     0.380
   clkbuf_16  met3, 0.19 pF/mm     none           1500     0.293      0.728  0.485     0.472
   clkbuf_16  met3, 0.19 pF/mm     8 clkbuf_16    1000     0.261      0.657  0.657     0.414
   clkbuf_16  met3, 0.19 pF/mm     8 clkbuf_16    1200     0.299      0.729  0.607     0.475
   clkbuf_16  met3, 0.19 pF/mm     8 clkbuf_16    1500     0.356      0.840  0.560     0.569
   clkbuf_16  met3, 0.19 pF/mm     8 clkinv_16    1000     0.525      1.087  1.087     0.808
   clkbuf_16  met3, 0.19 pF/mm     8 clkinv_16    1200     0.563      1.154  0.962     0.872
   clkbuf_16  met3, 0.19 pF/mm     8 clkinv_16    1500     0.620      1.258  0.838     0.973
   clkinv_16  met3, calibrated ss  none           1000     0.260      0.370  0.370     0.295
   clkinv_16  met3, calibrated ss  none           1200     0.304      0.434  0.362     0.352
   clkinv_16  met3, calibrated ss  none           1500     0.369      0.535  0.357     0.442
   clkinv_16  met3, calibrated ss  8 clkbuf_16    1000     0.323      0.448  0.448     0.361
   clkinv_16  met3, calibrated ss  8 clkbuf_16    1200     0.367      0.512  0.427     0.418
   clkinv_16  met3, calibrated ss  8 clkbuf_16    1500     0.432      0.615  0.410     0.509
   clkinv_16  met3, calibrated ss  8 clkinv_16    1000     0.587      0.762  0.762     0.624
   clkinv_16  met3, calibrated ss  8 clkinv_16    1200     0.630      0.830  0.691     0.690
   clkinv_16  met3, calibrated ss  8 clkinv_16    1500     0.696      0.935  0.623     0.795
   clkinv_16  met3, 0.19 pF/mm     none           1000     0.231      0.333  0.333     0.270
   clkinv_16  met3, 0.19 pF/mm     none           1200     0.269      0.388  0.323     0.312
   clkinv_16  met3, 0.19 pF/mm     none           1500     0.326      0.476  0.317     0.390
   clkinv_16  met3, 0.19 pF/mm     8 clkbuf_16    1000     0.294      0.410  0.410     0.327
   clkinv_16  met3, 0.19 pF/mm     8 clkbuf_16    1200     0.332      0.466  0.388     0.378
   clkinv_16  met3, 0.19 pF/mm     8 clkbuf_16    1500     0.389      0.556  0.371     0.458
   clkinv_16  met3, 0.19 pF/mm     8 clkinv_16    1000     0.558      0.726  0.726     0.594
   clkinv_16  met3, 0.19 pF/mm     8 clkinv_16    1200     0.596      0.786  0.655     0.647
   clkinv_16  met3, 0.19 pF/mm     8 clkinv_16    1500     0.653      0.878  0.586     0.739

2.1 Stage lengths
-----------------

The largest load is 0.696 pF, under half the Liberty max_capacitance of
clkinv_16 (1.454 pF), so the far-end slew limit of 0.45 ns sets the
stage length. The lengths that meet it are listed in the following
table.

=========================  ======================  ======================
Repeater and taps          met3, calibrated ss     met3, 0.19 pF/mm
=========================  ======================  ======================
clkinv_16, no taps         1.0, 1.2 and 1.5 mm     1.0, 1.2 and 1.5 mm
clkinv_16, 8 clkbuf_16     1.0 and 1.2 mm          1.0 and 1.2 mm
clkinv_16, 8 clkinv_16     none                    none
clkbuf_16, no taps         1.0 and 1.2 mm          1.0 and 1.2 mm
clkbuf_16, 8 clkbuf_16     none                    1.0 mm
clkbuf_16, 8 clkinv_16     none                    none
=========================  ======================  ======================

A clkinv_16 stage without taps costs 0.357 to 0.370 ns a millimetre on
calibrated met3 and 0.317 to 0.333 ns at 0.19 pF/mm, against 0.536 to
0.599 and 0.485 to 0.549 ns for clkbuf_16. It meets the slew limit up to
1.5 mm, with 8 ps to spare on calibrated met3 (0.442 ns). Eight
clkbuf_16 taps add 0.063 pF, and the 1.5 mm stage then reaches 0.509 ns
on calibrated met3 and 0.458 ns at 0.19 pF/mm, while 1.2 mm stays at
0.418 and 0.378 ns. A stage that carries taps should therefore stay at
most 1.2 mm. Eight clkinv_16 taps add 0.327 pF and no length meets the
limit (0.624 ns at 1.0 mm and 0.795 ns at 1.5 mm on calibrated met3),
so taps must never be clkinv_16.

Not run: taps of clkinv_4 inputs (0.0103 pF), other tap counts or
positions, the path of the opposite port edge, the tt and ff corners,
and any flow run or extraction of such a spine. The 0.19 pF/mm wire
rests on an assumption only.

3 Measured spine capacitance
============================

Run s (record 2026-12-25-s-spines) routed its spine nets at twice the
met3 spacing, and its clock step extracted them at ss with the kit's
rules. The 34 spine nets longer than 900 um measured 0.105 to 0.167 pF
a millimetre of routed wire, 0.128 on average, against the 0.219 of run
h's calibration and the 0.19 assumed above. The wire's resistance was
not measured and keeps the calibrated value. The script, run again with
that mean as a third wire case, gives the following rows for clkinv_16.

.. code-block:: text

   repeater   wire                 taps         L (um) load (pF) stage (ns)  ns/mm slew (ns)
   clkinv_16  met3, 0.128 pF/mm    none           1000     0.169      0.254  0.254     0.199
   clkinv_16  met3, 0.128 pF/mm    none           1200     0.194      0.291  0.242     0.231
   clkinv_16  met3, 0.128 pF/mm    none           1500     0.233      0.349  0.233     0.287
   clkinv_16  met3, 0.128 pF/mm    8 clkbuf_16    1000     0.232      0.329  0.329     0.264
   clkinv_16  met3, 0.128 pF/mm    8 clkbuf_16    1200     0.258      0.367  0.306     0.292
   clkinv_16  met3, 0.128 pF/mm    8 clkbuf_16    1500     0.296      0.430  0.287     0.346

A spine stage then costs about 0.24 ns a millimetre at ss, and every
case without clkinv_16 taps stays under 0.35 ns of slew. The tree stage
estimates its wire at the calibrated 0.219 pF/mm, so it overstates the
spines' delay and slew, which the clock step corrects on extraction.

