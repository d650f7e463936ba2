.. ==========================================================================
.. 04_signoff_view.rst  the routed base on extracted parasitics
.. ==========================================================================

=========================================
Run 04: routed base on extracted wires
=========================================

1. Routed figures
=================

Run 03 reached GDS with no router violation, no antenna violation and no
TopMetal2 or TopVia2 shape in the GDS. Read with the flow's extracted
parasitics, which include the metal fill, it misses four targets at the slow
corner::

    stage_report slow: setup WNS -0.349 TNS -1.27, hold WNS -0.110 TNS -4.12
    stage_report fast: setup WNS 2.801 TNS 0.00, hold WNS -0.114 TNS -9.47
    u_fft.u_twiddle2/_1004_/Y               2.51    4.11   -1.60 (VIOLATED)
    clock_measure slow: 10230 sinks, insertion 2.162 to 2.956 ns, skew 0.794 ns

2. Diagnosis
============

The SRAMs block Metal1 to Metal4, and Metal5, the only layer left over them,
runs horizontally. A net that crosses a tile row must therefore reach one of
the 40 um gaps between the macros of the row, or a channel at its end. The
routed picture shows the vertical Metal4 traffic packed into those gaps. The
net behind the slew violation joins two cells 200 um apart in x and in y, on
either side of the fourth tile row, and is routed over 1,663 um (1,152 um of
it on Metal5), for 0.32 pF on an ``xnor2_1``.

The clock has the same fault. Its latest sink is fed by a leaf buffer in
street 1 whose driver stands in the gap between tile rows 2 and 3, so the leaf
net crosses two macro rows and costs 0.46 ns. The tree builder and the
placement estimate see a straight wire there, so skew grew from 0.42 ns before
routing to 0.79 ns after it. Only 134 of the 10,230 sinks arrive later than
2.7 ns.

The 13 cells beyond 80 um of a spare cluster are clock buffers, hold buffers
and antenna diodes that the tree and repair steps put in the channels beside
the tile rows. The spare grid had left out the parts of the rows that held no
cell at global placement.

3. Changes and attempts
=======================

A repair on the routed database against its own extraction was tried next. It
found 332 hold endpoints and no setup or slew violation without the fill, put
in 314 hold buffers, and removed the wires of every net on a changed cell.
The incremental detailed route then stopped on off-grid joins that the router
had made itself at macro pins and ports (DRT-1010), and with those nets
cleared as well it rerouted the whole block, starting from 477,526 violations.
The attempt was stopped and is not part of the flow.

The next step is a repair that keeps margins for the wires that it cannot see
yet, 0.1 ns for setup and for hold and 20% for slew and capacitance, and a
spare grid that covers all row area, so that cells added after global
placement are reached as well. On placement B such a grid gave 360 clusters
at a grid radius of 61.8 um and a largest distance of 67.2 um. Neither change
is in the committed flow, and run R1 was built without them.

The clock miss needs the tree to respect the tile rows, which the stock
builder does not. An own trunk with a tap in each street and band, whose leaf
trees stay within their street, is the next step. Vertical routing channels
through the tile rows would shorten the crossing data nets as well, but they
change the floorplan.
