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

4 Congestion
============

The congestion probe, a global route with -allow_congestion after
placement, ended with overflow on every layer:

.. code-block:: text

   Total     826692   477376   57.75%   26 / 24 / 79615
   met1      161528   123908   76.71%   11 /  2 / 28238
   met2      239663   184220   76.87%    2 / 16 / 39762
   met3      257046   118894   46.25%   12 /  1 /  7350
   met4      168455    50354   29.89%    1 /  5 /  4265

The design is not ready for detailed routing. The picture shows the cause
that the next run addresses first: the write-bus staging registers of each
stripe sit in the center band, while the din0 and wmask0 pins face the
outer channels, so the 32-bit words cross the macros' own routing
obstructions. The probe took most of the stage's 1,480 seconds.

5 Not run or open
=================

The pixel capture and the head of the write bus sit in the west end of the
center band rather than in the west zone, because only the lanes have
placement regions. Hold is not repaired before the clock trees. Repair
buffers used sky130_fd_sc_hd__probe_p_8 in run c, and run d bars the cells
that synthesis may not use from repair too.
