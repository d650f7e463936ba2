.. ==========================================================================
.. 02_cts.rst  clock tree insertion, skew and fanout
.. ==========================================================================

==================================
Run 02: clock tree to its targets
==================================

1. Stock tree
=============

The stock tree (cluster size 8, a buffer every 100 um) had an insertion delay
of 3.19 ns on average and up to 3.52 ns at the slow corner, two buffers at a
fanout of 16, and 158 delay buffers. The tree builder's report and a trace of
the latest sinks showed three causes.

Clock gates served registers across the block. The six detect stage gates each
clock registers at all four statistics macros, and their branches ran across
the die::

    [INFO CTS-0098] Clock net "u_detect.stage4_clk"
    [INFO CTS-0101]  Average sink wire length 1690.08 um
    [INFO CTS-0102]  Path depth 11 - 11

The trunks had a ``buf_16`` every 100 um. A stage costs 0.10 to 0.12 ns at the
slow corner, while 100 um of Metal4 adds a few picoseconds, so the register
tree was 15 to 16 stages deep. The builder then delayed the register tree
by nine buffers (1.06 ns) to meet the gated branches.

The clock gates hang on the macro tree, and the builder clustered them four at
a time over up to the whole die::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and
                     with maximum cluster diameter of 1569.0 um.

2. Fixes
========

``flow/clock_gates.tcl`` runs after global placement and gives every group of
registers within 150 um of one another its own copy of their clock gate, on
the same clock and enable, with the test enable of its own registers. Placement
C got 94 copies of 63 gates. The resizer then buffers the longer enable nets.

``CTS_ARGS`` puts a buffer every 400 um instead of 100 um and clusters clock
gates within 200 um, and repeats the cluster size of 8 for the fanout limit.

The builder leaves out the buffers at the branching points of a short H-tree,
so the top buffer of a compact gated branch drove 16 or 32 others. Inserting
buffers at every branching point (``-branching_point_buffers_distance``) met
the fanout limit but deepened every branch, to 3.03 ns. ``flow/clock_fanout.tcl``
instead runs after the tree and gives such a buffer a level of copies below
it, one for every eight loads, grouped by location. Copies beside it on the
same input net were tried first and loaded the weak ``sg13g2_slgcp_1`` output
above it, which put 0.55 ns into that branch.

3. Results
==========

The trials below ran the tree builder alone on placement B and were measured
by a scratch script over all 9,926 ``clk`` sinks, the 16 macro clock pins
included, with placement parasitics. The last row is the flow on placement C
after timing repair.

==========================================  ===========  =====  ===========  =====  ======
Tree                                        Slow (ns)    Skew   Fast (ns)    Skew   Fanout
==========================================  ===========  =====  ===========  =====  ======
Stock settings                              3.04 - 3.74  0.70   1.44 - 2.06  0.63   16
400 um, gate clusters within 200 um         2.20 - 2.82  0.62   1.06 - 1.69  0.63   32
plus gate copies                            1.98 - 2.41  0.44   0.99 - 1.36  0.37   32
plus fanout split as copies alongside       1.98 - 2.61  0.63   0.99 - 1.39  0.40   8
plus fanout split as a level below          1.98 - 2.41  0.44   0.99 - 1.36  0.37   8
Buffers at every branching point instead    2.56 - 3.03  0.46   1.24 - 1.61  0.37   8
Flow, placement C, after repair             2.06 - 2.49  0.42   1.08 - 1.34  0.26   8
==========================================  ===========  =====  ===========  =====  ======

On placement C the macro clock pins arrive at 2.27 to 2.48 ns against a
register mean of 2.31 ns, so they do not lead the registers. Hold repair after
the tree inserted 2,321 buffers, mostly at the tile macros' ``A_DIN`` pins
(worst hold before repair -1.10 ns). Leading the macro clock pins would save
many of them and is not done yet. After repair the SRAM read paths have
+0.35 ns at the slow corner and the block has no slew, capacitance or fanout
violation.

A distance of 600 um or 200 um, and a gate radius of 100 um, were also tried
on placement B and gave the same or a larger skew.
