.. ==========================================================================
.. 17_route_repair_r2.rst  routed repair stage tried on run R2
.. ==========================================================================

==============================================
Run 17: routed repair stage on run R2's base
==============================================

1. Set-up
=========

Run 17 ran ``flow/route_repair.tcl`` of 65fc80e on a copy of R2's routed
database (``5_3_fillcell.odb`` and ``5_1_grt.sdc``), on 4 threads, in a work
folder of its own. That version balanced the clock leaves again on the
extracted wires before every repair, with a spread of 0.5 ns
(``CLOCK_LEAF_SPREAD_ROUTED``).

Each round runs in an OpenROAD session of its own. It extracts a copy of the
database with the kit's rules, scales the capacitance by 1.12 for the slow
corner and 0.88 for the fast one, and reads the committed constraints of
``func`` and ``shift`` as four scenes with propagated clocks, recovery and
removal checks. The routed wires are not touched by the extraction, which
had reordered them and given the router its off-grid joins at the SRAM pins
and ports (DRT-1010) in the first attempt (run record 04). The changed cells
are legalized with every other cell locked, the wires of their nets are
removed, the design is routed globally again and the detailed router
completes the removed nets, with the antenna repair of the flow.

2. Results
==========

The stage's first figures on R2 are those of ``signoff`` on the same
database (168 setup and 12 recovery endpoints, 49 slew and 13 capacitance
pins, one hold endpoint), so the stage times what sign-off times. The
figures per round are given in the following table, from the stage's own
report lines.

=================================  ===============  ===============
Figure (slow corner unless noted)  Round 0 (R2)     Round 1
=================================  ===============  ===============
Setup WNS / TNS (ns)               -1.921 / -71.54  -1.019 / -38.74
Failing setup endpoints            180              146
Hold WNS (ns), slow / fast         +0.148 / -0.023  -0.102 / -0.031
Slew / capacitance pins over       49 / 13          2 / 3
Clock skew, flip-flops (ns)        0.748            0.637
Largest macro clock lead (ns)      0.453            0.471
=================================  ===============  ===============

The skew and lead come from ``scripts/clock_tree.tcl``, for round 0 on
sign-off's extraction of R2 and for round 1 on round 0's database with the
stage's extraction. In round 0 the balancing
delayed 1,333 leaf nets, against a latest flip-flop of 2.749 ns (derated),
and repair ended at -0.013 ns on its estimates. With the new clock buffers
1,491 cells had changed and 16,846 nets were routed again. The detailed
router went from 19,728 violations to none in six passes, and the antenna
repair inserted 296 diodes in two passes.

.. code-block:: text

   clock_balance: round 1, latest flip-flop 2.749 ns, 1333 leaves below 2.249 ns delayed
   route_repair round 2: 1491 cells changed, 16846 nets routed again
   route_repair round 1 func_slow  setup   -1.019    -38.74 (146)  hold  -0.102   -0.10 (1)  slew 2  cap 3

The repair could not see the wires of 1,333 new clock nets and of its own
buffers, so the routed result fell 1.0 ns short of its estimate. The worst
path after round 0 runs inside ``u_fft/u_stage6`` from a prefetch register,
with a launch clock 0.27 ns later than the capture clock and a NOR2 driving
0.18 pF. The leaf balancing lifted the earliest flip-flops from 1.884 to
2.039 ns, but it raised the mean arrival and with it the lead of the
statistics macros.

3. What failed
==============

Round 1 balanced 869 more leaf nets and routed 10,720 nets again. Its
session stopped after the routing had converged, at the last lines of the
script, since the script file had been edited while OpenROAD was still
reading it, so round 1's database was not written and round 2 was not run.

4. Outcome
==========

The balancing after routing is left off from 62ab2b1 on. It changed
most of the tree, and the repair of the data paths then worked against
estimated clock wires. On R3 the same setting would have delayed 2,130 leaf
nets. The stage itself, with its sign-off view, incremental routing and
ending on the best round, is the flow's stage from 62ab2b1 on (run R3,
run record 18).
