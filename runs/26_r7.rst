.. ==========================================================================
.. 26_r7.rst  run R7, release 1.1, with the clock trim
.. ==========================================================================

=========================================
Run R7: release 1.1, with the clock trim
=========================================

1. Build
========

Run R7 is ``make signoff`` in a clean checkout of cf116af, with the locked
limits beside it, on 8 threads (started 09:16, GDS at 12:06). Every stage up
to ``5_3_fillcell.odb`` is byte for byte R6's, since none of their inputs
changed. The routed repair ran three rounds of repair and a fourth of
timing only, with the clock trim of run record 25, and wrote a database
byte for byte equal to the trial's of that record.
The stage times are given in the following table.

=====================  ==========
Stage                  Minutes
=====================  ==========
synthesis to placement 11
tree                   5
global route           9
detailed route         27
routed repair          102
clock pins             9
finish, GDS, fill      6
=====================  ==========

2. Routed repair and tree
=========================

The stage's figures (sign-off's view, 5% derate) match run 25: setup
-1.435, -0.912, -1.093 and +0.042 ns at slow after rounds 0 to 3, hold
+0.037 ns at fast, no slew or capacitance miss. The first round removed
``delaybuf_114_clk`` (0.100 ns, 2 registers) and ``delaybuf_122_clk``
(0.223 ns, 20 registers); the later rounds found every register within the
window. The clock pin stage gave one flip-flop a leaf buffer of its own.

The final database holds 4,346 hold buffers and 3,711 clock buffers, as
R6's does (R6: 4,346 and 3,713). The tree stage's hold repair, which is
unchanged, inserted 3,721 as in R4.

3. Sign-off of the base
=======================

``signoff run signoff/oneida_rfi.toml --record`` in ``make signoff`` (8
cores) gave ``SIGNOFF PASS oneida_rfi: 29 passed`` (not applicable:
frozen, rebuilt, levels, faults, record), the lock check included. Setup
+0.0419 ns at slow (``u_tile/read_half`` to ``u_refill/own_q1[1]``),
recovery +0.326 ns, hold +0.0370 ns at fast in both modes, worst clock pin
slew at typical 147.6 ps, port register skew 0.176 ns, IR drop VDD 0.197%
and VSS 0.208%, DRC (49 minutes), LVS, routing and antenna clean, 57,438
cells, 174.57 mW, mutants 30 of 30 and 19 of 20. ``signoff``'s own skew
figure over every clock pin is 0.568 ns.

4. Own checks
=============

``make -k project-checks`` at the end of ``make signoff`` gave the
following. The layer XOR failed there, because the respin had not been
built (section 5).

=============================  =====  ==========================================
Check                          Result Figures
=============================  =====  ==========================================
``scripts/clock_tree.tcl``     PASS   skew 0.511 ns slow, 0.278 fast;
                                      insertion 2.497 and 1.128 ns; macro
                                      lead 0.366 ns at most
``scripts/scan_shift.sh``      PASS   9 chains, 1,556 shift cycles
``scripts/spare_reach.tcl``    PASS   2.70% of 80,755 instances, 74.2 um
``scripts/no_topmetal2.py``    PASS   no TopMetal2 shape
``scripts/utilization.tcl``    PASS   52.98% at the floorplan
``scripts/layer_xor.py``       FAIL   no respin GDS
=============================  =====  ==========================================

The earliest flip-flop is ``u_fft/u_stage5.u_delay_inverse/line[493]`` at
1.929 ns and the latest 2.440 ns at slow. The latest sink of all is the
spare ``spare_337_flop`` (2.497 ns), which the skew leaves out. Two tile
SRAM clock pins come after the mean flip-flop (``u_tile_ram2`` by 0.079 ns
and ``u_tile_ram5`` by 0.010 ns), before the latest flip-flop.

5. Respin
=========

The respin ECO of cf116af stopped after its jumper pass with "antenna net
u_refill/_2240_ feeds no spare cell of a change" (FLW-0139). The detailed
router had taken that base net round the new wires, and the script gave
spare gate area only to nets of the changes. ``make signoff`` therefore
judged no respin and exited 2. be20b78 changes only ``eco/respin.tcl``:
such a net's spare gates count to the change with the fewest spare cells.
It was pulled into R7's checkout while the base's sign-off was running,
and the respin's steps of the recipe were then run there by hand on R7's
base (``make fill-respin respin-synth``, the recorded sign-off of
``signoff/oneida_rfi_respin.toml`` on 6 cores, ``make
check-respin-gates``). With it, the two antenna pins left after the jumper
pass (``u_refill/_2767_/B1`` on ``u_refill/_2240_``, and
``u_refill/u_stage2_gate.u_gate/GATE``) took the inputs of the nand and
the nor of clusters 315 and 318.

Every pin was within the ratio after the next detailed route. Change A then
used 7 spare cells (5 for its logic, the nand and nor of cluster 315) and
change B 23 (21, and cluster 318), against 30 each.

``make check-layer-xor``, run by hand in R7's checkout once the respin's
filled GDS existed, gave ``layer_xor: PASS 7 base layers and datatypes XOR
clean``.

6. Release bars of the base
===========================

``signoff run signoff/oneida_rfi.toml --release`` in R7's checkout, with
the record of its recorded run, was started by hand on 5 cores as soon as
that run had ended, beside the respin's build, so that both bars would be
done within the session. It gave ``SIGNOFF PASS oneida_rfi: 30 passed``
(not applicable: frozen, rebuilt, levels, faults), the lock and record
checks included.

7. Sign-off of the respin
=========================

``signoff run signoff/oneida_rfi_respin.toml --record`` on the respin of
be20b78, run from the project root, passed the lock (which now applies to
the respin), frozen 6 of 6, equivalence, RTL match, bench, coverage,
mutants, gate simulation, LVS, routing, IR drop and slack, and failed
``electrical`` with 13 of 19 items: "fanout ... 1 pins over; worst
u_refill/valid1$_DFF_PN0_/Q 9 (at most 8)" in both modes at all three
corners. That net is the enable of the clock gate ``u_refill/u_stage2_gate``
and had 4 loads in the base. Change B joins it once, and the antenna
repair joined the two inputs of a spare nand and of a spare nor to it for
the gate's ``GATE`` pin. The run was stopped before its DRC, to build the
respin again with f77e030, whose antenna repair joins only as many inputs
as the fanout limit leaves (here three). In that build the ECO joined the inputs of the nand and one input of
the nor of cluster 318 to the enable net, and the router left it at a
ratio of 255 after the next detailed route ("Found 1 net violations").
The respin's sign-off, run the same way, passed lock, design, size, bench,
structure, placement, crossings, grid, parasitics, electrical (the fanout
now within 8), corners, slack and equivalence, and failed ``antenna``:
"u_refill/u_stage2_gate.enable on Metal3 at u_refill/_4559_/B (ratio
255.01, at most 200.00)". Its other checks passed, DRC (48 minutes),
LVS, frozen 6 of 6 and clocks among them, and the run ended with
``SIGNOFF FAIL oneida_rfi_respin (not signed off): 29 passed; failed:
antenna; not applicable: rebuilt, levels, faults, record``. The respin of
release 1.1 is therefore not signed off, and its release bars were not
run. The miss is listed in ``signoff/pending``.

8. Record
=========

``runs/signoff.csv`` is the file that R7's checkout holds after the base's
recorded run: its ``oneida_rfi`` rows are R7's, and its
``oneida_rfi_respin`` rows are still those of R6, since no recorded respin
run of R7 had ended when it was committed.

9. Continuous integration
=========================

``.ci/run`` in fresh clones with an empty environment apart from ``PATH``
gave "5 passed, 0 failed" on cf116af (862 s) and on eaabbda (858 s). The
later commits change ``eco/respin.tcl``, which CI does not run, and
documents.
