=================================================================
 2026-12-22-f-cts.rst | first clock tree trial on run e
=================================================================

1 Run
=====

Run f builds the stock clock tree on the placed database of run e
(35,550 cells, N_LANES = 4, 4,232 x 1,058 um) and measures it in
functional mode. It ran on a copy of the placed database in a scratch
folder with four threads, at commit b5b5c4f with the new clock tree stage
in the working tree, by

.. code-block:: text

   make -o build/cts_trial/5_place.odb cts FLOW_DIR=build/cts_trial THREADS=4

The option -o keeps make from rebuilding the placed database, which in
the scratch folder has no earlier stages. The stage took 43 s and 0.74 GB.

The tree uses the settings of the Clock tree block of the flow settings,
which are given in the following table. No own trunk, buffer distance or
cluster size was set.

====================  ==================================================
Setting               Value
====================  ==================================================
Root buffer           sky130_fd_sc_hd__clkbuf_16
Buffer list           sky130_fd_sc_hd__clkbuf_4, clkbuf_8, clkbuf_16
Options               -sink_clustering_enable -repair_clock_nets
Clock wires           met3 RC, placement parasitics
Hold repair           none
====================  ==================================================

2 Observation
=============

The tree builder starts below the clock mux of each domain, at core_clk,
pix_clk and bus_clk, since each clock port drives one cell (CTS-0041). It
builds one tree for the macro clock pins and one for the registers of
clk_core and of clk_pix, a tree below each lane's clock gate, and one tree
for hclk. It then inserts 34 delay buffers to bring the two trees of
each fast domain to one latency. All 473 tree and delay buffers are
clkbuf_16, the characterization buffer, and 367 dummy loads were added
besides them. 484 of the 840 new cells stood inside a lane region and
were added to its group before legalization, which moved no cell more
than 17.2 um.

The SDC was read again after the tree with the tree marked as built, so
that the port budgets count from the tree's mean arrival, as the
constraints document describes.

3 Results
=========

Insertion delay and skew are measured at every register clock pin and
at the sixteen macro clock pins, for a rising edge at the clock port.
Skew is the spread between the earliest and the latest of these pins in
one domain. The figures are listed in the following table against the
specification's limits of 3.5 ns and 0.6 ns.

========  ======  =====  ===========  ===========  ========  =========  =========  =======
Clock     Corner  Sinks  Min (ns)     Max (ns)     Skew      Insertion  Skew       Tree
                                                   (ns)      limit      limit      buffers
========  ======  =====  ===========  ===========  ========  =========  =========  =======
clk_core  ss      5,867  3.855        4.664        0.809     missed     missed     395
clk_core  ff      5,867  1.520        1.846        0.326     met        met        395
clk_pix   ss        706  2.977        3.466        0.489     met        met        61
clk_pix   ff        706  1.184        1.389        0.205     met        met        61
hclk      ss        142  1.159        1.295        0.137     none       met        17
hclk      ff        142  0.441        0.497        0.056     none       met        17
========  ======  =====  ===========  ===========  ========  =========  =========  =======

On clk_core at ss even the earliest register is 0.355 ns beyond the
insertion limit, and the latest pins are the macros' clk1 pins at 4.33
to 4.66 ns. clk_pix reaches its latest pin 34 ps inside the limit, and its
eight clk0 pins sit at 3.39 to 3.42 ns. The earliest and latest pins are
listed in the following table.

========  ======  ================================================  ==================================
Clock     Corner  Earliest pin                                      Latest pin
========  ======  ================================================  ==================================
clk_core  ss      lane[0].u_fit_lane.u_log2.mantissa_q[5]_reg/CLK   stripe[4].u_sram.u_macro/clk1
clk_core  ff      lane[0].u_fit_lane.u_fit1.magnitude[8]_reg/CLK    u_lb_read.collect_data[2][15]_reg/CLK
clk_pix   ss, ff  u_rst_pix_sync.u_release_sync.meta_reg/CLK        u_lb_write.sram_waddr[59]_reg/CLK
hclk      ss, ff  u_regs.count_done[2]_reg/CLK                      u_regs.read_data[7]_reg/CLK
========  ======  ================================================  ==================================

The worst slack of each path group after the tree, with propagated
clocks and no hold repair, is listed in the following table next to run
e's ideal clocks.

============  ============  ============  ============  ============
Path group    Setup ss      Hold ff       Setup ss      Hold ff
              run f         run f         run e         run e
============  ============  ============  ============  ============
clk_core      +0.24 ns      +0.08 ns      +0.62 ns      not recorded
clk_pix       +7.16 ns      -0.19 ns      +7.24 ns      not recorded
hclk          +5.28 ns      +0.10 ns      +5.40 ns      not recorded
asynchronous  +7.77 ns      -0.18 ns      not recorded  -0.13 ns
path delay    +9.07 ns      none          not recorded  not recorded
============  ============  ============  ============  ============

The setup figure of clk_core is still dma_ready to the load enable of
u_out_pack.dma_data. The input budget now counts from the mean register
clock of clk_core at ss, 4.358 ns, and the capture register is clocked
at 3.965 ns, so the path loses 0.39 ns against ideal clocks. The
hold misses are pix_data into u_pix_capture.beat_data (-0.191 ns, every
bit alike) and the removal check of hresetn at u_regs.write_phase_reg
(-0.177 ns).

The report's summary lines:

.. code-block:: text

   cells added by the tree                     840
   dummy loads among them                      367
   tree cells moved into regions               484
   clock sinks                                6715
   macro clock pins among them                  16

The tool's skew report, whose clk_core figure is the gating check of a
lane clock gate rather than the spread between registers:

.. code-block:: text

   Clock clk_core
     4.535 source latency u_lb_read.lane_start[0]_reg/CLK ^
    -2.438 target latency lane[0].u_fit_lane.u_clock_gate.u_gate/CLK ^
     0.360 clock uncertainty
    -0.134 CRPR
   --------------
     2.322 setup skew

4 Not run
=========

No hold or setup repair, global routing or extraction followed the
tree, and the figures use placement parasitics. Only functional mode was
measured. The scan modes, in which clk_scan passes the three clock muxes
and the domains' trees must meet one insertion target, were not run. At ss
the latest pins of the three domains stand at 1.30 ns (hclk), 3.47 ns
(clk_pix) and 4.66 ns (clk_core). The trial's database is not part of the flow
folder, and the tree stage is not part of the checks.

5 Open
======

clk_core misses the insertion limit at ss by 1.16 ns and the skew limit
by 0.21 ns with the stock tree. The register tree alone starts 0.36 ns
beyond the limit, so the next stage has to build the clk_core trunk by
hand, with buffers along the strip from the east root and the macro clk1
pins on the same trunk as the registers. clk_pix meets both limits by
34 ps and 0.11 ns, too close to leave to the stock tree once routing
adds its wire.
