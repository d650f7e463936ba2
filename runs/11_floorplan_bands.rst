.. ==========================================================================
.. 11_floorplan_bands.rst  floorplan from the data flow, placement trials
.. ==========================================================================

===========================================
Run 11: data-flow floorplan and its regions
===========================================

1. Change
=========

The floorplan of run R1 gave the FFT a band of 307 um for three quarters of
the cell area, so FFT cells spilled past the east ends of the tile rows, and
nets that crossed one of the four tile rows detoured in detailed routing. The
new floorplan (plan section 9) puts the FFT, the framing memory and the
overlap-add in one band on the south core edge, sized from its cell area, the
tile macros in three rows with a wire-only spine east of the middle, and the
statistics macros on the north core edge. Synthesis keeps the hierarchy
(``SYNTH_HIERARCHICAL = 1``, modules above 400 gate equivalents), so that
cells keep their unit's name and can be assigned to a band. The core grid
lost its Metal5 mesh (plan section 11).

Three placements of the frozen RTL were run on that floorplan, with the flow
of this commit's parent, to choose the placement constraints. Each ran
global placement, repair and detailed placement on 6 or 8 threads, and the
second one went on through the tree and into global routing.

2. Results
==========

The placed figures are the flow's own at the slow corner, before any timing
repair. They are given in the following table, with the nets that cross
row 1 and the pair of rows 2 and 3 (``scripts/row_crossings.tcl``).

===========================  ===============  ==============  ==============
Figure                       11a: 3 regions   11b: none       11c: FFT band
===========================  ===============  ==============  ==============
Placed setup WNS (ns)        -6.74            -2.20           -2.58
Placed setup TNS (ns)        -395.42          -134.25         -113.43
Nets across row 1            (not counted)    353             202
Nets across the pair         (not counted)    412             566
Detector cells, x (um)       99 to 2242       573 to 2158     606 to 2236
===========================  ===============  ==============  ==============

Run R1 had 222, 533 and 226 nets across its three interior tile rows.

With a region for each band (11a), the global placer fenced the detector into
the north street and spread it along the whole statistics row. Its worst path,
``u_detect/frame3[0]`` to ``u_detect/distance4[13]``, arrived at 13.50 ns
through nets of 0.10 to 0.16 pF, where the same path of R1 arrived at 5.27 ns.
The tree and repair left -7.00 ns. The placer also needs room outside the
fences for cells of no group: port buffers and the timing-driven trial buffers
stopped it at first (GPL-0301, utilization "inf"), so port buffers are now
inserted after global placement and the trial buffers are not kept.

Without regions (11b) the units found their macros, and the detector's power
stage sat at the spine. After the tree, setup repair reached -0.006 ns
against its 0.1 ns margin, but hold repair then inserted 4,001 buffers, most
at the SRAM inputs (0.85 to 1.0 ns of hold at the slow corner), and the
legalization that followed moved cells by up to 162.7 um. Setup ended at
-2.49 ns (TNS -167.07 ns) on the tile read path from ``u_tile/read_half``.
Global routing then overflowed in a strip of the south street just west of
the spine (x = 1569.6 to 1612.8 um), where the spine's buses turn west; it
was stopped after three rounds of 30 extra iterations.

With the FFT band alone as a region (11c), the FFT stayed whole in its band
and setup was close to 11b. The detector's power stage moved into the south
street, which raised the nets across the pair to 566.

3. Fix
======

The flow keeps the FFT band region only (11c), removed after global
placement. The streets were raised from 150 to 180 um against the overflow at
the spine's mouth. After the tree, each macro clock pin moves up its chain of
delay buffers to lead the registers by up to 0.38 ns, which the plan allows
and which removes most of the SRAM input hold buffers, and repair runs setup,
then hold, then setup again. Run 12 builds that flow from a clean checkout.

Not checked in run 11: routing in detail, the tree's insertion and skew, and
any corner but the slow one.
