.. ==========================================================================
.. 07_base_fill.rst  Activ and GatPoly fill of the routed base
.. ==========================================================================

==============================================
Run 07: Activ and GatPoly fill of run R1's GDS
==============================================

1. Cause
========

The flow fills Metal1 to TopMetal1 only, so the GDS of run R1 had no
Activ or GatPoly fill. The kit's density deck, run on that GDS, reported
the global Activ density under its minimum (rule AFil.g)::

    Activ      Density % = 31.81%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 20.53%  [Min = 15.00%]

2. Fill
=======

``scripts/fill_base.py`` adds the fill to a copy of a final GDS, and
``make fill-base`` writes ``6_final_filled.gds`` beside the flow's
``6_final.gds``. The same pattern rule fills the respin's GDS. The fill is
drawn on the kit's filler datatypes (``Activ.filler`` 1/22 and
``GatPoly.filler`` 5/22), which are the ones that the kit's density rules
count, as plain boxes in the top cell.

Every instance whose cell holds front-end shapes is kept free over its whole
extent, so fill stands beside cells and never over one. Around the free area
the drawn shapes of every cell are kept out by the distances of the SG13G2
Layout Rules, section 5.6 (Activ:filler) and section 5.9 (GatPoly:filler),
as the following table lists. Each distance is taken one grid step (5 nm)
larger, so that sized corners cannot come closer than the rule.

=========  ==========================================================  ========
Rule       Keep-out of the fill                                        Value
=========  ==========================================================  ========
AFil.c1    Activ fill from Activ                                       0.42 um
AFil.c     Activ fill from Cont and GatPoly                            1.10 um
AFil.d     Activ fill from NWell and nBuLay, none inside them          1.00 um
AFil.e     Activ fill from TRANS                                       1.00 um
AFil.i     Activ fill from PWell:block, none inside it                 1.50 um
GFil.d     GatPoly fill from Activ, GatPoly, Cont, pSD, nSD:block,     1.10 um
           SalBlock
GFil.e     GatPoly fill from NWell and nBuLay                          1.10 um
GFil.f     GatPoly fill from TRANS                                     1.10 um
(edge)     Either fill from the die edge, the largest value above      1.50 um
=========  ==========================================================  ========

The fill is one tile of 5 x 5 um repeated on a lattice anchored at the
layout origin. A tile is placed wherever its box lies wholly in the free
area. The tile holds the shapes of the following table, so that the
rules between fill shapes hold by construction and GatPoly fill never
crosses Activ fill.

==============  ================  ====================================================
Shape           Size              Rules met
==============  ================  ====================================================
Activ fill      3.8 x 3.8 um      AFil.a, AFil.a1, AFil.b (1.2 um apart)
GatPoly fill    0.8 x 3.8 um      GFil.a, GFil.b, GFil.c (1.2 um end to end), GFil.j
                                  (0.2 um beside the Activ fill, no overlap)
==============  ================  ====================================================

The script reads only front-end layers and the extents of cells that have
them. Vias, wires and the metal fill cell play no part, so a metal-only
respin, whose cells stay in place, gets exactly the base's fill.

3. Run
======

The script ran on a copy of run R1's ``6_final.gds`` on one thread. The
following table gives its figures. The densities are the script's own, over
the die (2616.96 x 1753.92 um), and equal the kit's deck to two decimals.

==============================  ============  ============
Figure                          Before        After
==============================  ============  ============
Activ fill tiles                0             16,757
GatPoly fill tiles              0             17,544
Activ density (35 to 55%)       31.81%        37.08%
GatPoly density (at least 15%)  20.53%        21.69%
Run time                                      65 s
Peak memory                                   0.65 GB
==============================  ============  ============

A run under ``klayout -b -r`` took 55 s and 0.96 GB. Apart from the two
filler layers of the top cell, the filled GDS matches the input in every
cell and on every layer, and its instances are the same.

4. Checks
=========

The kit's checks ran on the filled GDS as development runs, on two threads
(``run_drc.py --density_thr=2``). The following table gives their results.

=====================================================  ========  ==========================
Run                                                    Time      Result
=====================================================  ========  ==========================
Density deck (``--density_only``)                      14.5 min  AFil.g, AFil.g2, AFil.g3
                                                                 and GFil.g clean
Main deck, tables activfiller, gatpolyfiller, offgrid  11.7 min  AFil.c1, c, d, e, j and
                                                                 GFil.d, e, i clean
Extra rules, on a copy with the filler layers only     10 s      AFil.a, a1, b, i and
                                                                 GFil.a, b, c, f, j clean
=====================================================  ========  ==========================

The density deck still reports the metal layers and TopMetal2, which the
Activ and GatPoly fill do not touch. These markers were the same before
the fill::

    M1.j M2.j M3.j M4.j M5.j (global Metal1 to Metal5 under 35%),
    M2Fil.h 21 windows, M3Fil.h 5 windows, TM2.c (no TopMetal2 in the block)

The offgrid table gives 10,752 ``metal1_pin_Offgrid`` markers on Metal1 pin
shapes, and the same table on R1's unfilled GDS gave the same 10,752. No
marker lies on a filler layer.

Determinism was shown in two ways. Two runs on the same input wrote
byte-identical files, and ``scripts/layer_xor.py`` passed on them. A copy of
R1's GDS with 11,503 wire shapes and 11,073 vias removed and 200 Metal3
wires added got the same fill, and ``scripts/layer_xor.py`` passed between
the two filled files (Activ 1/22 and GatPoly 5/22 included).

5. Not checked
==============

The whole main deck and the whole extra deck did not run on the filled
GDS, and neither did Magic's extraction for LVS. The extra rules ran only on
the filler layers, which is complete for those rules here because TRANS and
PWell:block do not occur in the block. The real respin's GDS was not yet
available, so its XOR with the filled base did not run.
