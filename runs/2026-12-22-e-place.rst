=================================================================
 2026-12-22-e-place.rst | write staging at the pins, wider bands
=================================================================

1 Run
=====

Run e repeats run d with two changes to the floorplan, at commit a1949e9
(whose only later edit to placement is the unit of the slack lines in
place.rpt). The netlist is the same, 31,973 cells with four lanes.

.. image:: 2026-12-22-e-place.png

2 Cause and fix
===============

The overflow of run d lay almost all over the macros. The placer had put
the 336 write staging registers in the center band, so every data and
address net of a stripe crossed its macro's routing obstructions to reach
din0 and wmask0 on the outer edge. The floorplan script now places each
stripe's staging registers in the outer channel under the pins they drive.
The center band and the vertical channels were then sized from the tracks
that the buses crossing them need (the floorplan description gives the
count): the center band grew from 60 um to 130 um and the vertical
channels from 45 um to 60 um.

3 Results
=========

The figures before and after are listed in the following table.

================================  ===================  ===================
Figure                            Run d                Run e
================================  ===================  ===================
Die                               3,949.56 x 987.36    4,232.46 x 1,058.08
Starting utilization              24.2%                17.3%
Zone density at start             33.9% / 34.0%        25.8% / 25.9%
Placed cells, without taps        35,385               35,550
Setup clk_core at ss (func)       +0.40 ns             +0.62 ns
Setup clk_pix / hclk (func)       +7.30 / +5.38 ns     +7.24 / +5.40 ns
Setup clk_scan (shift / capture)  +17.42 / +16.69 ns   +17.36 / +14.84 ns
Worst hold at ff (ideal clocks)   -0.01 ns             -0.13 ns
Global-route overflow             79,615               3,872
================================  ===================  ===================

The global route after placement:

.. code-block:: text

   Total   1142639   421686   36.90%   9 / 5 / 3872
   met1     228519   109234   47.80%   4 / 0 / 1514
   met2     330116   144713   43.84%   1 / 3 / 1725
   met3     352096   124245   35.29%   4 / 1 /  553
   met4     231908    43494   18.75%   0 / 1 /   80

The worst hold at ff is the removal check of hresetn at
u_regs.write_phase_reg, before any clock tree or hold repair.

4 Open
======

About 2,900 of the 3,872 overflowing edges lie over the macros and about
700 in the center band. The nets named most often are repair buffers on
long nets, the west lanes' result records, the issue bus and the write bus.
The results of the west lanes are not registered at each macro column on
their way east, as the plan intends, and that change would take about 65
nets out of the center band. Starting utilization fell further from the 45%
target, because the wider bands make the strip taller and, at 4:1, longer.
scan_en's trunk from the port to its 256 leaf buffers is not buffered yet.
