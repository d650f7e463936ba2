.. ==========================================================================
.. 12_channels.rst  global routing across the tile pair, and two channels
.. ==========================================================================

==============================================
Runs 12 and 13: routing across the tile pair
==============================================

1. Run 12
=========

Run 12 built commit 548960e from a clean checkout (``make final``, 8 threads)
with the floorplan of run 11c, 180 um streets, the macro clock lead and the
repair order setup, hold, setup. Placement left -2.43 ns (TNS -179.21 ns)
before timing repair. After the tree, 13 of the 19 macro clock pins moved up
their buffer chains and 55 buffers were removed. Setup repair ended at
+0.077 ns against its 0.1 ns margin, hold repair inserted 3,662 buffers, and
the second setup pass ended at +0.088 ns. A timing run of our own on the
tree's database, slow corner only, gave the tile read path from
``u_tile/read_half`` to ``u_refill/own_i1[3]`` a slack of +0.20 ns.

The tree step's own report (``4_cts_final.rpt``) shows -2.73 ns on the same
path, with the cell sizes from before repair: with
``SKIP_CTS_REPAIR_TIMING = 1`` that report is written ahead of the
``POST_CTS_TCL`` hook, so it does not show the hook's repair. Run 11b's
figure of -2.49 ns after the tree came from the same report and is not the
state of its database either.

Global routing failed after two rounds of 30 extra iterations:

.. code-block:: text

   Metal3          511851        260289           50.85%             1 /  0 /  1
   Metal4          728084         95440           13.11%             0 /  1 / 49
   Metal5          876558        168059           19.17%             1 /  0 /  9
   Total          2412895        663337           27.49%             2 /  1 / 59
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay over T2 and T5 (x = 500 to 700 um, y = 1100 to 1300 um),
vertical on Metal4. The read and write buses of T5 and T6 leave their pins at
the middle of each macro and had to cross the pair at its one spine, east of
T3, up to 1.2 mm away, so the router kept them over the macros.

2. Run 13
=========

Run 13 placed the same netlist with the pair's free width split into two
channels of 121.7 um, one on each side of its middle macros (plan section
9.4), and routed the placed database globally with the flow's layer
adjustments and 30 extra iterations, without the tree. The same global route
of run 12's placed database was run for comparison. The figures are given in
the following table.

=======================================  ==============  ==============
Figure                                   Run 12          Run 13
=======================================  ==============  ==============
Placed setup WNS / TNS (ns)              -2.43 / -179    -2.24 / -180
Nets across row 1                        207             180
Nets across the pair                     443             401
Global route overflow (placed only)      2               0
Global route wirelength (um)             5,585,292       5,202,136
Metal4 demand                            74,850          66,763
=======================================  ==============  ==============

The placed design of run 13 passes ``scripts/check_floorplan.tcl``. Run 13
did not build a tree or route in detail. The next clean-checkout build (run
R2) uses its floorplan, and the macro clock step that also moves a pin onto a
shared tree net within the fanout limit, which put all 19 macro clock pins
0.29 to 0.39 ns ahead of the mean register arrival on run 11b's tree.
