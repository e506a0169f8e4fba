====================================================================
 2026-12-22-d-place.rst | first placement on the designed floorplan
====================================================================

1 Run
=====

Run d took the RTL with four lanes from synthesis through floorplan, power
grid, scan replacement and placement, with the func SDC, at commit
f20bcef. Run c, the same flow one change earlier, is folded in here.

.. image:: 2026-12-22-d-place.png

The picture shows the four lanes in their regions beside the macros (blue
west, green east), the line-buffer read unit and collection bus in the
center band (brown), the write bus (orange), the output packer (pink) and
the registers (olive) at the east edge.

2 Results
=========

The placed slack by mode is listed in the following table, from
flow/report_modes.tcl with ideal clocks and placement parasitics.

=======  ============  ==========  =========
Mode     Path group    Setup (ss)  Hold (ff)
=======  ============  ==========  =========
func     clk_core      +0.40       -0.01
func     clk_pix       +7.30       +0.17
func     hclk          +5.38       +0.15
func     asynchronous  +8.39       +0.01
shift    clk_scan      +17.42      +0.17
capture  clk_scan      +16.69      +0.17
=======  ============  ==========  =========

The worst clk_core path runs from dma_ready, 7.2 ns after the clock by the
DMA budget, through the FIFO's read logic to the output register:

.. code-block:: text

     7.200    7.200 ^ input external delay
     0.021    7.221 ^ dma_ready (in)
     0.481    7.701 ^ input302/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
     ...      (six slew buffers on the pop select)
     0.083   10.537 v u_out_pack._41619_/Y (sky130_fd_sc_hd__a211oi_1)
    10.940   data required time
     0.403   slack (MET)

The figures of the floorplan and placement reports are listed in the
following table.

==================================  ================================
Figure                              Value
==================================  ================================
Synthesized cells                   31,973 (6,699 flops)
Placed cells, without taps          35,385
Tap cells                           19,346
Die                                 3,949.56 x 987.36 um
Starting utilization                24.2% (target 45%)
Zone density at start               west 33.9%, east 34.0%
Lane regions at start               49.2% to 50.0%
Placed utilization                  west 35.8%, channels 21.0%, east 36.6%
==================================  ================================

The early sign-off run on the placed database passed lock, placement
(taps), exceptions, constrained and sdc in all three modes. The floorplan
check passed macros, keep-outs, pins, layers and scan flops, and reports
the chains as open.

3 Run c
=======

Run c met every group but clk_pix, at -2.50 ns. The path ran from
core_ready in clk_core into the new core_ready synchronizer of the pixel
domain, which the crossing constraints did not list yet. Run d adds it to
the clk_pix receivers, with the bound of one clk_core period, and meets
clk_pix with +7.30 ns.

4 Not run or open
=================

The congestion probe (a global route with -allow_congestion after
placement) had not finished when this record was written, so the overflow
is not recorded. The picture shows the pixel capture and the head of the
write bus in the west end of the center band rather than in the west zone,
because only the lanes have placement regions. Hold is not repaired before
the clock trees. Repair buffers used sky130_fd_sc_hd__probe_p_8 in run c,
and run d bars the cells that synthesis may not use from repair too.
