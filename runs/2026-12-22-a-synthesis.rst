===================================================================
 2026-12-22-a-synthesis.rst | first synthesis, lanes at twice size
===================================================================

1 Run
=====

The first synthesis of the whole RTL with four lanes kept every module as
its own unit, mapped adders to a Kogge-Stone map, barred enable flops and
ran ABC with a buffering script. The flow stopped in placement.

2 What the reports showed
=========================

The synthesized netlist had 65,343 cells, against about 36,000 planned. The
cell count by module gave the cause:

.. code-block:: text

   gdr_mult$gdr.lane[0].u_fit_lane.u_mult            2813      92      1
   gdr_residual$gdr.lane[0].u_fit_lane.u_residual      2477     246      1
   gdr_fit$gdr.lane[0].u_fit_lane.u_fit1             1587     132      1
   gdr_out_pack$gdr.u_out_pack                       6567    1104      1

A lane came to about 13,100 cells, where the lane alone synthesized flat
came to 6,800. With every submodule kept, no constant reached the shared
multiplier, so it was built at the full 16 x 16 where the lane uses 12 x 14,
and every small adder was mapped on its own. Barring enable flops put a
multiplexer ahead of each of the FIFO's 1,024 flops.

Placement did not finish. Timing-driven global placement ran its virtual
repair for over 20 minutes an iteration, and the run was stopped.

3 Fix
=====

Synthesis now flattens everything inside a lane and inside each unit, but
keeps every lane and unit as a module of its own, so equal registers of
different lanes are not merged. Enable flops are allowed, since their scan
twin sedfxtp costs only setup time. ABC maps with its own delay script at
the clk_core period. Run b took the netlist to 33,193 cells.

=================  ========  ========
Figure             Run a     Run b
=================  ========  ========
Cells              65,343    33,193
Cells of a lane    13,100    6,900
Flops              6,757     6,697
=================  ========  ========
