.. ==========================================================================
.. 05_route_margins.rst  routing again with repair margins
.. ==========================================================================

=====================================
Run 05: routing with repair margins
=====================================

1. Change
=========

Run 05 starts from the tree of run 03 and routes again with the margins of
``flow/config.mk`` (0.1 ns for setup and hold, 20% for slew and capacitance).
Global routing again had no overflow, and repair there left setup at
-0.227 ns and hold at -0.425 ns on the flow's estimate, with no slew or
capacitance violation. Detailed routing ended with no violation. One antenna
violation took four more repair rounds of the router, so the step took 33
minutes instead of 23.

2. Result
=========

The margins moved the routed figures little, which confirms that the misses
come from routing detours that repair before detailed routing does not see.
The table compares the two routed databases, with the flow's extraction (metal
fill included) and the slow and fast libraries.

=======================================  ================  ================
Figure                                   Run 03            Run 05
=======================================  ================  ================
Setup WNS / TNS, slow (ns)               -0.349 / -1.27    -0.268 / -1.45
Setup WNS, fast (ns)                     +2.801            +2.784
Hold WNS / TNS, slow (ns)                -0.110 / -4.12    -0.135 / -4.34
Hold WNS / TNS, fast (ns)                -0.114 / -9.47    -0.125 / -9.91
Insertion, slow (ns)                     2.16 - 2.96       2.17 - 2.99
Skew, slow / fast (ns)                   0.79 / 0.59       0.82 / 0.61
Largest slew (ns, limit 2.51)            4.11              3.14
Router violations                        0                 0
Cells (fillers apart)                    75,015            76,192
Cell area (um2)                          1,374,695         1,394,729
Spare share                              2.61%             2.57%
Cells beyond 80 um of a spare cluster    13                22
=======================================  ================  ================

The slew violations of run 05 lie on the enable net of the stage 2 delay-line
clock gate, whose copy stands on the other side of a tile row, and on three
data nets that cross a tile row. Hold misses sit at the tile macros'
``A_DIN`` pins. Run 05 is the database in the build folder and the one the
GDS was written from. Neither run is signed off.

The repair margins of this run were set in a working copy of ``flow/config.mk``
and are not in the committed flow, because they did not close the detours.
