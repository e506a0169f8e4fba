==============================================================
 2026-12-27-aa-antenna.rst | run aa, antenna ratios on the GDS
==============================================================

1 Build
=======

A GDS measurement of a build of commit f10337a from a clean checkout
showed four nets whose side-area ratio on met4 breaks the technology
LEF's limit, while check_antennas, in the flow and in sign-off, passed:

=============================================  ========  ========  =========
Gate (net)                                     Layer     Ratio     Limit
=============================================  ========  ========  =========
u_out_pack.store[4][37]_reg/SCD (net407)       met4      4,743     3,308
u_lb_write.sram_wdata[153]_reg/D (net5838)     met4      4,743     4,017
u_lb_write.sram_wdata[125]_reg/D (net5246)     met4      4,625     4,008
u_lb_write.sram_wdata[165]_reg/D (net5603)     met4      4,426     3,843
=============================================  ========  ========  =========

Run aa builds the same commit from synthesis on a clean clone beside the
locked limits, at 12 threads, with its build folder linked to an empty
folder under /var/cache: `make route`, then `make
build/flow/7_3_eco_capture.odb`. Its later stages are described in
section 4.

2 The two checks on the routed database
=======================================

scripts/antenna_gds.py (GDS antenna check; method in the verification
plan, section 9) was run on the routed database of run aa (7_route,
streamed as the final stage streams) by
scripts/trials/antenna_gds_probe.tcl and by hand, beside check_antennas
on the same database. Their counts are listed in the following table.

=====================================================  ==============
Check on 7_route                                       Nets over a
                                                       limit
=====================================================  ==============
check_antennas, the database's masters (the kit's)     29
check_antennas, the diode's gate area taken out        49
GDS check, no margin                                   39
GDS check, 10% margin (antenna stage's setting)        55
=====================================================  ==============

The GDS check found the four nets of section 1 at the routing stage
already, with the same drivers and gates: net407 4,714.8 against 3,130.3
on met4, net5838 4,608.1 against 3,660.6, net5246 4,612.1 against
4,008.3, net5603 4,393.2 against 3,486.7. Each is a single flop input at
the end of a 440 to 470 um vertical run on met4 from a wire buffer, and
each has diodes beside its gate: net5246's diffusion of 3.521 um2 is its
buf_8 driver (1.782) and four diode_2 (4 x 0.4347). The kit's LEF gives
the diode's pin an ANTENNAGATEAREA of 0.4347 as well as its
ANTENNADIFFAREA, and check_antennas adds that to the gate area, so it
divides net5246's met4 side area by 1.898 um2 where the layout has 0.159
um2 of gate: a ratio of about 386 where the layout gives 4,612. In a
DEF of a single flop with a 440 um met4 run, check_antennas gave a ratio
of 1,012.0 with four diodes on the net and 14,977.4 without them. In the layout a
diode has no gate, and each raises the limit by about 174.

The GDS check finds every net that check_antennas finds once the
diode's gate area is taken out, except ten: nine macro address inputs
(stripe[3] addr1[8] and [7], stripe[7] addr1[7], [6], [4] and [3],
stripe[1] addr1[8] and [7], stripe[0] addr0[2]), whose layout has more
gate behind the pin than the 0.06 um2 of the flow's copy of the macro
LEF (0.60 um2 behind din0[0] in the macro's layout), and the reset net
net6969, where check_antennas does not join the driver wire7004 to the
gate's met1 run (1,679.5 against 400) and the layout does (1,693 against
4,025 with the driver's 3.564 um2). It finds no net that check_antennas,
with the diode's gate taken out, passes. On a flop with
a via stack, a met4 run and a driver joined through met5, both checks
gave the same ratios (1,929.7 on met4 against 400, 5,767.4 on met5
against 2,956.4).

The check took 503 s in one process and 233 s with three (the same
report but for the supply net of the tie cells on the macros' web0 pins,
which the first form still judged and which led to the supply rule).

3 Antenna stage on the routed database
======================================

The antenna stage of commit fe7ecea (flow/eco_antenna.tcl) was run by
hand on run aa's routed database in place of the capture round's, at 3
threads (`make tcl SCRIPT=flow/eco_antenna.tcl` with MODE=func,
ECO_INPUT=7_route and ECO_OUTPUT=7_4_test). It is a trial of the stage,
not a layout of the flow: the ECO rounds had not run. Its rounds are
listed in the following table.

==========  ===============  ===============  ==================
Round       check_antennas   GDS check (10%)  Buffers beside
            nets             nets             gates (total)
==========  ===============  ===============  ==================
before      49               55               0
1           1                2                65
2           1                1                67
3           0                0                68
==========  ===============  ===============  ==================

Each round's reroute left the router with 0 violations. The nets of
rounds 1 and 2 were new ones (net5157 on met1, and the macro outputs
stripe[2].u_sram.rdata[29] and [31] into u_lb_read staging flops on met3,
at 380.8 and 458.4 against 360 and 400), whose wires the reroute of the
round before had changed. A first form of the stage found its load pins
by get_pins patterns, which matched none of the macros' bus pins
(stripe\[3\].u_sram.u_macro/addr1[8]), so the nine macro address nets
kept their wires through round 1 (10 nets left to check_antennas); the
stage now finds pins and nets by sta::find_pin and sta::find_net. The
database that the stage wrote keeps the diode's diffusion area without
its gate area (read back in a new session), and sign-off's antenna check
passed on it (1 of 1 items).

4 Run aa's stages
=================

The stage times of run aa at 12 threads are listed in the following
table. Its stages up to the capture round are those of commit f10337a;
the antenna stage and later ones ran at the commits that the table
names.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Stage
     - Time (s)
     - Figures
   * - synth, floorplan, pdn, scan, place, cts
     - 35, 11, 8, 3, 345, 188
     - 
   * - repair func, shift, capture
     - 87, 79, 53
     - 
   * - route
     - 1,919
     - 2,042 diodes, router 0, 29 nets over an antenna rule by check_antennas (the kit's diode)
   * - clock step func, shift
     - 1,289, 1,051
     - 
   * - func round
     - 5,231
     - pass 3 setup +0.095 ns at ss
   * - slew round
     - 2,885
     - 668 cells added, 205 upsized, 40 diodes; no pin over slew, router 0, 1 antenna net
   * - shift, capture rounds
     - 586, 651
     - setup +15.966 ns at ss; hold +0.458 ss, +0.176 tt, +0.055 ff; 1 antenna net each
   * - antenna stage, fe7ecea
     - 703
     - 18 nets by check_antennas (diode without gate area) and 27 by the GDS check (10% margin) before; 34 buffers in one round; 0 and 0 after; router 0; setup +0.046 ns at ss before the stage
   * - final
     - 91
     - 

The GDS check before the antenna stage found the four nets of section 1
with the measurement's limits to the unit (3,308, 4,017, 4,008 and 3,843
with the 10% margin taken off) and ratios within 0.5% of it: net407
4,730.9, net5838 4,681.4, net5246 4,612.1, net5603 4,413.7 on met4. The
other nets were 14 further flop inputs in the line-buffer reader
(collect_data[0][*] and staged[0][*], on met3, some from macro dout1
pins), the line-buffer writer and the output packer, two hold buffers'
inputs, and, by check_antennas alone, six macro address inputs and the
reset net of u_rst_pix_sync.

Sign-off on that final database passed every check that it reached but
electrical (25 of 28 items): eight pins over the slew limit at ss in
each mode, worst ANTENNA_1043/DIODE and ANTENNA_1041/DIODE at 0.5404 ns
against 0.5. They are the seven diodes and the new buffer's input on
net5345, whose buf_12 wire buffer drives 438 um of met4 to the buffer
that the stage put beside u_lb_write.sram_wdata[109]_reg/D; the buf_16
input (0.0133 pF) replaced the flop's D pin (0.0017 pF). The run was
stopped there, before its DRC and its own checks, and the stage was
given an extraction after each round and an upsizing of the drivers of
pins over a limit (0ce3ccf). In that second form, round 1 gave the same
34 buffers and the same eight pins over the limit (setup +0.047 ns at
ss, hold +0.051 ns at ff on the round's extraction), and round 2 made
the buf_12 a buf_16 and left the eight pins over the limit: the wire's
RC with the load at its far end sets their slew, not the driver. It was
stopped in round 2, and the stage now splits such a net at its
midpoint before it upsizes anything (5567c15).

5 Antenna stage, final database and sign-off
=============================================

With 5567c15 pulled into the clone, `make signoff SIGNOFF_ARGS=--record
THREADS=12` found the inputs of every stage up to the capture round
unchanged and rebuilt the antenna stage onward. The antenna stage took
1,105 s in two rounds:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Round
     - check_antennas nets
     - GDS check nets (10%)
     - Pins over slew or capacitance
     - Edit
   * - before
     - 18
     - 27
     - 0
     -
   * - 1
     - 0
     - 0
     - 8
     - 34 buffers beside gates
   * - 2
     - 0
     - 0
     - 0
     - net5345 split at its midpoint (buf_8)

Slack on the stage's last extraction was setup +0.047 ns at ss and hold
+0.051 ns at ff in func; the router ended with 0 violations. The final
stage took 91 s (2,159 diodes in the final database).

The sign-off command passed on the final database: SIGNOFF PASS, 29
checks passed; not applicable: frozen, rebuilt, levels, faults, record
(14 figures written to runs/signoff.csv). Its main figures are setup
+0.050 ns at ss (dma_ready to u_out_pack.dma_data[0]_reg/D), +2.125 tt,
+2.961 ff; hold in func +0.413 ns ss, +0.160 tt, +0.049 ff; in shift and
capture setup +15.966 ns at ss and hold +0.460, +0.177, +0.056; antenna 1
of 1; electrical 28 of 28 (worst slew at ss 0.4422 ns at a macro address
pin); clocks 21 of 21 (clock slew 126.9 ps at tt, port skew 0.221 ns);
drc 3 of 3; lvs 10 of 10; IR drop 0.544% (9.79 mV) at 131.57 mW.

The own checks passed: chain check, flush, four-state check; the clock
report at ss, tt and ff in every mode (ss clk_core 2.961 to 3.340 ns,
skew 0.379; clk_pix 2.905 to 3.142, skew 0.237; hclk skew 0.021; tt skews
0.229, 0.144, 0.013; ff 0.167, 0.102, 0.011; clk_scan 0.379, 0.241,
0.186); the macro pin report (hold +0.460 ns ss, +0.195 tt, +0.084 ff,
estimates); the hold report (157 buffers, 1,492.7 um2, 0.276%); the GDS
antenna check on the final GDS without margin (0 nets over a limit on
every layer); the LEF gate-area check.

The release bars (`signoff run signoff/gdr.toml --release -j 8` in the
same clone, beside the own checks) passed: SIGNOFF PASS, 30 passed,
record 16 of 16 against the runs/signoff.csv that the run wrote; not
applicable: frozen, rebuilt, levels, faults.

The views check (`SIGNOFF_REPORT=build/flow/signoff/report.json make
views-check THREADS=4`, after the sign-off) passed 112 of 112 items, its
slack within 11 ps of sign-off's (setup in func at ss: 0.039 ns on the
views against 0.050).

Layout picture: 2026-12-27-aa-route.png (drawn by the final stage).

6 Report excerpts
=================

Antenna stage summary (reports/7_4_eco_antenna.rpt):

::

    nets over a rule, check_antennas             18
    nets over a rule, GDS check                  27
    rounds                                        2
    buffers beside gates                         34
    nets left, check_antennas                     0
    nets left, GDS check                          0
    pins over slew or capacitance, before            0
    slow nets split                               1
    drivers upsized                               0
    pins over slew or capacitance, after            0
    router DRC violations                         0

GDS check before the antenna stage, 10% margin (reports/7_4_eco_antenna_before_antenna_gds.rpt, first rows):

::

    li1      105365 nets with gates       0 over a limit    0 supply nets left out  (43 s)
    met1      99249 nets with gates       2 over a limit    0 supply nets left out  (61 s)
    met2      48361 nets with gates       0 over a limit    0 supply nets left out  (76 s)
    met3      41262 nets with gates      20 over a limit    0 supply nets left out  (77 s)
    met4      40128 nets with gates       5 over a limit   18 supply nets left out  (111 s)
    met5      40128 nets with gates       0 over a limit    2 supply nets left out  (175 s)
    layer      ratio     limit  gate um2  diff um2  net: gates
    met4      4730.9    2977.6     0.159     1.771  net407: u_out_pack.store\[4\]\[37\]_reg/SCD
    met4      4681.4    3615.3     0.159     3.542  net5838: u_lb_write.sram_wdata\[153\]_reg/D
    met4      4612.1    3607.5     0.159     3.521  net5246: u_lb_write.sram_wdata\[125\]_reg/D
    met4      4413.7    3458.8     0.159     3.108  net5603: u_lb_write.sram_wdata\[165\]_reg/D

GDS check on the final GDS, no margin (own/antenna_gds.rpt). The final
stage's decap cells tie gates to the supply rails, so pieces of the
supply nets reach gates there and are left out as supply nets (64 up to
met3, where the rails are not yet joined by the straps):

::

    # margin 0.0% below each limit
    li1      107035 nets with gates       0 over a limit   64 supply nets left out  (70 s)
    met1     100917 nets with gates       0 over a limit   64 supply nets left out  (92 s)
    met2      50026 nets with gates       0 over a limit   64 supply nets left out  (108 s)
    met3      42917 nets with gates       0 over a limit   64 supply nets left out  (117 s)
    met4      40163 nets with gates       0 over a limit   18 supply nets left out  (190 s)
    met5      40163 nets with gates       0 over a limit    2 supply nets left out  (362 s)
    layer      ratio     limit  gate um2  diff um2  net: gates
    layer checks over a limit: 0

Sign-off and release bars:

::

    SIGNOFF PASS gdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: 9 passed, 0 open, 0 failed
