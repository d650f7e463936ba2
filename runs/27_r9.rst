.. ==========================================================================
.. 27_r9.rst  the respin's antenna net, and run R9
.. ==========================================================================

=====================================================
Run R9: the respin's antenna net, and release 1.1
=====================================================

1. The net
==========

The respin of R7's base built with f77e030 failed ``antenna`` on one net,
``u_refill/u_stage2_gate.enable`` (run record 26, section 7). The net runs
from ``u_refill/valid1`` (x = 1424 um) to the clock gate
``u_refill/u_stage2_gate`` (x = 659 um), with ``u_refill/valid2``,
``hold42722`` and ``u_refill/_4559_`` (x = 913 um) on the way. Change B
joins it once (``spare_326_nand/A``, at x = 1358 um), so the ECO destroys
its wire and routes it again.

The wires of the net were read from the routed ``6_1_fill.odb`` files of
R7's checkout by an OpenROAD script on the wire decoder (not committed).
They are given in the following table, in micrometres. The f77e030 respin
was read by segments of 5 um or more only, before its database was
overwritten by the build of section 3, so its figures are lower bounds.

=========  ===========  ===================  ==================
Layer      Base (R7)    Respin of f77e030    Respin of 168710d
=========  ===========  ===================  ==================
Metal2     0.8          64 or more           1.3
Metal3     91.6         814 or more          4.8
Metal4     38.6         6.3 or more          61.3
Metal5     688.8        6.2 or more          777.0
=========  ===========  ===================  ==================

The base has the long run on Metal5. The respin drew it on Metal3 with one
hop up to Metal5 at x = 1117 to 1124 um, so that about 510 um of Metal3 on
the clock gate's side reached only the gates there (the clock gate's
``GATE``, ``u_refill/_4559_/B`` and the three spare inputs that the
antenna pass had joined) before the hop connects it to the driver. That
piece gave the ratio of 255 at ``u_refill/_4559_/B``.

2. Global routes of the ECO
===========================

Run 27 ran the ECO script of be9a1bb (that of f77e030) up to its first
``global_route -end_incremental`` on R7's routed base, three ways, and
wrote the guides (``write_guides``); the guides of the net are given in
the following table (micrometres of guide, summed over its boxes).

=========================================  ======  ======  ======  ======
Variant                                    Metal2  Metal3  Metal4  Metal5
=========================================  ======  ======  ======  ======
as in f77e030                              72      403     94      461
``-resistance_aware``                      43      43      122     814
adjustment 0.9 on Metal2 and Metal3        58      410     115     454
=========================================  ======  ======  ======  ======

The incremental route gives the net about half its length on Metal3,
where the detailed router then drew all of it; a lower capacity on the
lower layers does not change that. Layer assignment by resistance keeps it
on Metal5, as the base's full global route has it. Over all the guides of
the design the three variants differ by under 0.2% on any layer, since
only the 54 touched nets are routed again.

168710d gives both incremental global routes of the ECO (the first, and
the one after spare gate area is added) ``-resistance_aware``.

3. The respin of 168710d on R7's base
=====================================

168710d was pulled into R7's checkout and the respin's steps of the recipe
were run there by hand (``make fill-respin respin-synth`` on 4 threads,
16:18 to 16:37; the recorded sign-off of
``signoff/oneida_rfi_respin.toml`` on 6 cores; ``make
check-respin-gates``).

After the first detailed route (732 s) OpenROAD's ``check_antennas``
found no net and no pin over the ratio ("Found 0 net violations"), so
neither the jumper pass nor the spare gate pass ran. Change A used 5 spare
cells and change B 21, against 30 each (``respin_gates: PASS``). The
enable net now runs on Metal5 (table of section 1).

The sign-off gave ``SIGNOFF FAIL oneida_rfi_respin (not signed off): 29
passed; failed: antenna``, where ``antenna`` found "0 nets break an
antenna rule" and failed only on the pending row of the miss, which no
longer matched anything ("remove the row"). Every other check passed:
lock, frozen 6 of 6, equivalence, RTL match, bench, coverage, mutants (30
of 30, 19 of 20), gate simulation, electrical (fanout at most 8, worst
slew ``spare_205_inv/A`` 2.475 ns at slow against 2.507), slack (setup
+0.0409 ns at slow, hold +0.0371 ns at fast), routing, IR drop, LVS and
DRC (50 minutes), power 174.6 mW.

f45e1f3 removes the pending row. Its respin sign-off in the same checkout,
on the same respin, is given in section 4.

4. Sign-off of the respin without the pending row
=================================================

f45e1f3 was pulled into R7's checkout and the recorded sign-off of
``signoff/oneida_rfi_respin.toml`` (6 cores, 17:36 to 18:27) was run again
on the respin of section 3, which was not built again. It gave
``SIGNOFF PASS oneida_rfi_respin: 30 passed`` (not applicable: rebuilt,
levels, faults, record), ``antenna`` with "0 nets break an antenna rule",
lock, frozen 6 of 6, LVS and DRC (51 minutes) included. ``make
check-layer-xor`` on its filled GDS against R7's gave ``layer_xor: PASS 7
base layers and datatypes XOR clean``.

This respin, of 168710d's ECO script on R7's base, is signed off, but by
steps run by hand in R7's checkout. ``runs/signoff.csv`` now holds R7's
base rows and this run's respin rows (setup +0.0409 ns, hold +0.0371 ns,
174.58 mW).

5. Run R8, stopped
==================

Run R8 was ``make signoff`` in a clean checkout of 168710d, started at
16:18. It was stopped at 17:36, in its routed repair, once the sign-off of
section 3 had shown that the pending row of 168710d would fail the
respin's ``antenna``. Nothing of it is used.

6. Run R9
=========

Run R9 is ``make signoff`` in a clean checkout of f45e1f3, with the locked
limits beside it, on 8 threads, started at 17:36, followed by ``make
release`` in the same checkout when it ended. The base's flow inputs are
those of cf116af, and its databases ``5_3_fillcell.odb``,
``5_4_route_repair.odb``, ``5_5_clock_pins.odb`` and ``6_final.odb`` are
byte for byte R7's (``cmp``). The stage times were 56 minutes from synthesis to
``5_3_fillcell.odb`` (18:32), 96 minutes of routed repair (20:08), 7 of
clock pins and a few of finish and fill.

The base's recorded sign-off (8 cores, DRC 48 minutes) gave ``SIGNOFF
PASS oneida_rfi: 29 passed`` (not applicable: frozen, rebuilt, levels,
faults, record), the lock included. The respin's ECO in the same run wrote
a ``6_final.odb`` byte for byte that of section 3 (no antenna violation
after the first detailed route; change A 5 spare cells, change B 21), and
its recorded sign-off (6 cores, DRC 49 minutes) gave ``SIGNOFF PASS
oneida_rfi_respin: 30 passed`` (not applicable: rebuilt, levels, faults,
record), lock, frozen 6 of 6, antenna, LVS and DRC included. ``make
signoff`` ended at 21:31 with exit status 0, after 3 hours 55 minutes.

Both recorded runs together wrote a ``runs/signoff.csv`` identical to the
one committed since fb2ef3a (R7's base rows, and the respin rows of
section 4), which is the file the release bars compare with. The main
figures are given in the following table.

=============================  ======================  ======================
Figure                         Base                    Respin
=============================  ======================  ======================
Setup, slow                    +0.0419 ns              +0.0409 ns
Hold, fast                     +0.0370 ns              +0.0371 ns
Recovery, slow                 +0.326 ns               +0.325 ns
Port register skew, slow       0.176 ns                0.176 ns
Power, typical, workload       174.57 mW               174.58 mW
Mutants                        30 of 30, 19 of 20      30 of 30, 19 of 20
=============================  ======================  ======================

The own checks at the end of ``make signoff`` all passed:
``clock_tree: PASS`` with a log identical to R7's (skew 0.511 ns slow and
0.278 ns fast, insertion 2.497 and 1.128 ns, macro lead at most 0.366 ns),
``scan_shift: PASS 9 chains shift 1556 cycles``, ``spare_reach: PASS``,
``no_topmetal2: PASS``, ``layer_xor: PASS 7 base layers and datatypes XOR
clean``, ``utilization: PASS 52.98%``, and ``respin_gates: PASS every
change within 30 spare cells``.

``make release`` was started in the same checkout at 21:32, by a script
that waited for ``make signoff`` to end, and ended at 21:48 with exit
status 0. It gave ``SIGNOFF PASS oneida_rfi: 30 passed`` (not applicable:
frozen, rebuilt, levels, faults) and ``SIGNOFF PASS oneida_rfi_respin: 31
passed`` (not applicable: rebuilt, levels, faults), the record check
against the file above included.

7. Continuous integration
=========================

``.ci/run`` in fresh clones with an empty environment apart from ``PATH``
gave "5 passed, 0 failed" on fb2ef3a (929 s), on ede255e (850 s) and on
0c7e8ed (765 s).
