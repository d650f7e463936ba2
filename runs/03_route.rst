.. ==========================================================================
.. 03_route.rst  global and detailed routing of placement C
.. ==========================================================================

============================
Run 03: routing, placement C
============================

1. Global routing
=================

Global routing of the tree from run 02 finished without overflow. Metal2 and
Metal3 carry 46% of their capacity after the layer adjustments, Metal4 9% and
Metal5 16%::

    Metal2          295046        135907           46.06%             0 /  0 /  0
    Metal3          510678        237858           46.58%             0 /  0 /  0
    Total          2367882        569219           24.04%             0 /  0 /  0

The repair at global routing left 12 setup endpoints at -0.274 ns and 15 hold
endpoints at -0.291 ns, with the flow's estimate from the global routes. Setup
reads worse at this stage than after extraction, and the figures were judged
close enough to start detailed routing. Antenna repair put in 104 diodes and
left no violation. Seven nets read a fanout of 9 to 11, each of them counting
one to four antenna diodes among its loads.

2. Filler cells ahead of the router
===================================

The first detailed route ran with the rows already filled, so that the router
would meet the fillers. It reached no violation, but its antenna repair then
found 12 violations and could not place a single diode::

    [INFO GRT-0012] Found 12 antenna violations.
    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    Total Placement Failures:         23

The fillers now go in after detailed routing, as in the stock flow, and the
second route ended with no violation and no antenna violation.

3. Figures
==========

The figures of each stage are given in the following table. Timing is the
flow's own (placement estimates up to the tree, global routes at global
routing) at the slow corner, before the clock tree with an ideal clock. The
cell count at global placement is taken before the spares and gate copies.
Run times are wall-clock on 8 threads on a shared machine.

=====================  ==========  ==========  ==========  =========
Stage                  Setup WNS   Hold WNS    Cells       Run time
=====================  ==========  ==========  ==========  =========
Global placement       +0.707      -0.718      63,890      3:45
Detailed placement     +0.499      -0.680      67,147      2:14
Tree and repair        +0.174      +0.007      73,320      3:40
Global routing         -0.274      -0.291      74,992      15:55
Detailed routing       see run 04              74,992      22:47
=====================  ==========  ==========  ==========  =========
