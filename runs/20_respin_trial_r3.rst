.. ==========================================================================
.. 20_respin_trial_r3.rst  respin ECO with repeaters and antenna gate area
.. ==========================================================================

======================================================
Run 20: respin ECO on R3's base, repeaters and antennas
======================================================

1. What was run
===============

The respin ECO script of c223d81 (``eco/respin.tcl``) ran on the routed base
of run R3 (``6_final.odb`` of record 18) on 4 threads, in a build folder of
its own. It was not judged by ``signoff``: the run shows what the two
changes of the script do on a base whose respin misses are known.

- Change B's zero fill, which R3 drove from one nor2_1 over about 1.6 mm to
  the register file (3 slew pins at 3.716 ns against 2.507 ns), now passes
  pairs of spare inverters from clusters on the way, in pieces of at most
  600 um.
- Antenna pins that remain after one jumper pass take the inputs of the
  nand and the nor of the nearest free cluster; R3 had left 2 antenna nets
  after three jumper passes.

2. Result
=========

=================================  ======================  =========================
Figure                             R3 respin (record 18)   Run 20
=================================  ======================  =========================
Zero fill, driver to status flop   1,607 um, no repeater   2 inverters (clusters 205,
                                                           106), 26.9 and 49.1 um off
                                                           the straight line
Antenna nets after the jumpers     2 (three passes)        3 (one pass)
Antenna nets at the end            2                       0 (``check_antennas``)
Spare cells, change A              5                       7 (2 for antenna area)
Spare cells, change B              19                      25 (2 repeaters, 4 for
                                                           antenna area)
``scripts/respin_gates.tcl``       PASS                    PASS
Nets routed again                  (record 18)             54, then 12
Time on 4 threads                  (2 threads)             34.5 minutes
=================================  ======================  =========================

The three antenna pins after the jumper pass were ``spare_435_mux/S`` on
``u_refill/mask_prev``, the ``GATE`` pin of ``u_refill/u_stage2_gate.u_gate``
and the new repeater ``spare_205_inv/A``; their clusters lay 24.3, 52.0 and
77.0 um away. The second detailed route ended with no violation and
``check_antennas`` found no net over the ratio.

3. Not run
==========

Slew on the zero fill net, sign-off, the XOR and the views were not run on
this trial; the respin of run R4 (record 22) is the one that is judged.
