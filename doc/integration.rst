=================================================================
 integration.rst | integration notes for the gdr block
=================================================================

1 Placement in the SoC
======================

The block is a strip of 4,232.46 x 1,058.08 um (run 2026-12-23-g), long axis
east-west, between the ISP to the north and the video encoder to the south.
Its long edges carry no pins. The pixel port, clk_pix and rst_pix_n are on
the west edge on met2 and met3. The DMA link, the AHB-Lite slave, clk_core,
rst_core_n, hclk, hresetn and the test port are on the east edge. Signals
inside the block use met1 to met4, so the SoC may route met5 over it only
where it joins the block's supply straps.

2 Supplies
==========

The block's supply pins are the ends of its horizontal met5 straps at the
west and east edges (VDD and VSS). The SoC grid must feed them at both
edges, because the static drop budget of the block assumes those feeds and
5 mW for each SRAM macro. The IR-drop limit of the specification is shared
between the block and the SoC grid, since their drops add.

3 Clocks and resets
===================

clk_core, clk_pix and hclk are mutually asynchronous, and the block crosses
between them only through its own synchronizers and handshakes. Each reset
is asserted asynchronously and must be held low for at least 100 ns.
hresetn must be released synchronously to hclk, as AHB-Lite requires, and
meets the 10 ns AHB input budget. rst_pix_n and rst_core_n may be released
at any time.

The port budgets count from the mean clock arrival at the block's port
registers, except the pixel port and the test port, which count from the
clock at the pin. Section 2.2 of the interface description gives every
budget.

4 Test
======

scan_mode is static in each mode. In both scan modes clk_scan clocks every
domain through the clock muxes at the domain roots, and each reset port
drives its domain directly, so the tester must hold rst_pix_n, rst_core_n
and hresetn high during shift. scan_en selects shift and is also the test
enable of the lane clock gates. The ten chains start and end on the east
edge (scan_in[9:0], scan_out[9:0]), 666 to 698 flops long, and chain k
runs from scan_in[k] to scan_out[k]. Chain 4 holds the clk_pix flops,
chain 1 passes from clk_core to hclk through a lockup latch, and the others
hold clk_core flops only. The chain order is written by the flow to
build/flow/reports/scan_chains.rpt. The three domains reach one clk_scan
insertion delay within 0.3 ns in the scan modes, since the flow balances
clk_scan at the three clock muxes.

The insertion delay of clk_core and clk_pix from their ports is about
3.1 to 3.4 ns at ss and 1.2 to 1.3 ns at ff (run 2026-12-23-g, before
routing), hclk about 1.3 ns at ss. The SoC's clock generator must allow
for these where it balances the block against its neighbours.

5 Estimates
===========

The SRAM macro has a typical Liberty view only. Its timing at the slow and
fast corners is the typical view with a 10% derate, so every figure on a
path through a macro is an estimate.
