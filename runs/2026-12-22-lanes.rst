=================================================================
 2026-12-22-lanes.rst | choice of N_LANES from the cell counts
=================================================================

1 Counts
========

The whole RTL was synthesized by the flow's synthesis script at commit
a1949e9 with N_LANES of 3, 4 and 5, and the netlist of four lanes was
placed (run e). The counts are listed in the following table. The placed
counts of three and five lanes are estimates: the synthesized count plus
the 3,577 cells that placement added to four lanes (leaf, port and repair
buffers), which are mostly outside the lanes.

=======  ===========  ======  ==================
N_LANES  Synthesized  Flops   Placed, no taps
=======  ===========  ======  ==================
3        25,340       5,758   about 28,900
4        31,973       6,699   35,550 (run e)
5        38,781       7,684   about 42,400
=======  ===========  ======  ==================

A lane is about 6,900 cells and 980 flops, and the rest of the block about
4,400 cells.

2 Choice
========

N_LANES = 4 comes nearest the planned 36,000 placed cells, and it is the
plan's default. Four lanes also keep the schedule at two pixels in flight
for each lane with L = 45 cycles, and the workload run measured 4,170
cycles for a row group against the 4,266 that the sensor allows.
