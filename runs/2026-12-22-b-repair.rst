================================================================
 2026-12-22-b-repair.rst | repair_design on nets of high fanout
================================================================

1 Run
=====

The netlist of 33,193 cells was placed with non-timing-driven global
placement in 16 seconds, but repair_design did not finish. Two runs were
stopped after 50 and 70 minutes, one with scan_en and the resets held by
set_dont_touch.

2 Diagnosis
===========

The repair's progress table stopped at about 5,000 drivers left:

.. code-block:: text

    28000 |     +0.9% |    2061 |    1625 |          1874 |      5834
    29000 |     +0.9% |    2206 |    1716 |          2004 |      4834

A stack trace of the running process showed it in
EstimateParasitics::updateParasitics, building Steiner trees with
pdr::primDijkstra for repairNet. Each resize of a flop invalidates every
net on the flop, and scan_en, after scan replacement, reaches 6,701 SCE
pins. Its Steiner tree was rebuilt after every such resize, holding it or
not.

3 Fix
=====

Before repair, place.tcl splits scan_en, core_rst_n and pix_rst_n into
leaf nets of at most 48 loads, each driven by a buffer at the centre of its
loads (flow/fanout.tcl), and buffers every port, because repair_design
leaves a port's own net alone. repair_design then took about two minutes.
Global placement stays non-timing-driven, since its virtual repair met the
same nets. Run d is the result.
