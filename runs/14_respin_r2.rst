.. ==========================================================================
.. 14_respin_r2.rst  metal-only respin on the routed base of run R2
.. ==========================================================================

==============================================
Run 14: metal-only respin on the base of R2
==============================================

1. Build
========

The respin was built in R2's checkout at ``0ecaabe``, by
``make respin respin-synth RESPIN_THREADS=4`` on R2's ``6_final.odb``: the
ECO script ``eco/respin.tcl`` rewired spare cells and three register D pins,
routed the 50 touched nets again (14 minutes of detailed routing), filled
the metal again and wrote FLOW_VARIANT ``respin``; ORFS wrote its report and
GDS. The patched tree (``make respin-tree``, patches A then B on the committed
base) was synthesized as FLOW_VARIANT ``respin_synth``. The base-layer fill
(``scripts/fill_base.py``) and ``signoff run signoff/oneida_rfi_respin.toml``
inside the patched tree followed, started by their commands rather than by
``make signoff``, since the phony respin targets would have rebuilt the
finished ECO once more.

The first try stopped at once (``respin: no register u_refill.mask_own in
the base``), because the script looked registers up by flat names and the
base is now synthesized with its hierarchy. It now writes the hierarchy with
dots whatever the separator.

2. Gates
========

``scripts/respin_gates.tcl`` compared the two databases and found the spare
cells in the following table.

======  ====================================  ======  ====================================================
Change  Clusters                              Cells   Base cells rewired
======  ====================================  ======  ====================================================
A       367, 368                              5       D of ``u_refill/eff_w_prev[7]`` and ``eff_w_next[7]``
B       272, 325, 332 (flip-flop), 333, 357   19      D of ``u_regs/rdata_hold[3]``
======  ====================================  ======  ====================================================

Both changes stay within 30 spare cells, and the check passed. The new
STATUS bit is the spare flip-flop of cluster 332, which was already a leaf of
the ``clk`` tree and a member of a scan chain.

3. Sign-off
===========

The respin's own configuration holds the routed base frozen. Its figures
against the base are given in the following table.

=====================================  ======================  ======================
Check                                  Base (R2)               Respin
=====================================  ======================  ======================
frozen (placement, base layers, tree,  (none)                  pass, 0 changes
pins, pin order, outline)
equiv, against the patched RTL         pass                    pass
rtl, against the patched RTL           pass                    pass
bench, coverage, mutants (patched)     pass                    pass
LVS, routing, IR drop                  pass                    pass
Setup at slow (ns)                     -1.921, 168 endpoints   -1.928, 169 endpoints
Recovery at slow (ns)                  -0.214                  -0.222
Hold at fast (ns)                      -0.023                  met
Clock pin slew, typical                306.8 ps, 3 pins        306.8 ps, 3 pins
Antenna nets                           1                       3
DRC                                    clean                   clean (862 rules)
=====================================  ======================  ======================

The respin carries the base's misses unchanged, since it moves no cell. Two
antenna nets are new: the ECO's routing left net36138 on Metal3 at
``u_detect/u_stage1_gate`` at a ratio of 660.96, and net36332 on Metal4 at
``fanout36297/A`` at 240.65. The ECO script
does not yet repeat the router's antenna repair after its routing, which the
respin needs.

``scripts/layer_xor.py`` compared the filled GDS of both revisions:

.. code-block:: text

   Activ 1/0               7998099    7998099        0
   Activ 1/22                19194      19194        0
   GatPoly 5/0             6116601    6116601        0
   GatPoly 5/22              19501      19501        0
   Cont 6/0               16287224   16287224        0
   pSD 14/0                1505006    1505006        0
   NWell 31/0              1124513    1124513        0
   layer_xor: PASS 7 base layers and datatypes XOR clean

The verdict was ``SIGNOFF FAIL`` with 25 checks passed; antenna, slack,
clocks and electrical failed as listed, and ``record`` failed because the run
was not started with ``--record``, so ``runs/signoff.csv`` has no rows of the
respin. ``signoff run --release`` was not run on either revision.
