.. ==========================================================================
.. 22_r4.rst  run R4, clean-clone build of both revisions
.. ==========================================================================

=======================================
Run R4: both revisions, release build
=======================================

1. Build
========

Run R4 is a clean clone of the repository built on 8 threads. The stages ran
at the commits given in the following table. Each later commit changed none
of the files that an earlier stage had read.

============================  ========  ==============================================
Stages                        Commit    What the commit added
============================  ========  ==============================================
Synthesis to placement        4c14ff7   (the flow of run R3)
Tree to detailed route        d02ae26   flip-flops off the branch nets of the tree
Routed repair, finish, fill   ab3d8b4   buffers on detoured and overloaded nets, three
                                        rounds
Sign-off of both revisions,   c223d81   the respin's repeaters and antenna gate area;
respin ECO, own checks                  ``make signoff`` runs the base's sign-off
                                        beside the respin's build
============================  ========  ==============================================

``make route`` ran first, then ``make fill-base`` and ``make signoff``. The
clone was pulled between these commands, never while a stage ran. Synthesis,
floorplan and placement gave the same databases as R3, byte for byte
(``2_floorplan.odb`` and ``3_place.odb`` compared). ``make signoff`` merged
the GDS and drew the base-layer fill of the base again, since the pull had
given its inputs newer dates; their content had not changed.

2. Flow
=======

Times on 8 threads: global placement 5.8 minutes, the tree 4.3, global
routing 10.2, detailed routing 26.4 and the routed repair 59 minutes
(four extractions, three repair rounds).

After the tree, ``flow/clock_leaves.tcl`` moved 134 flip-flops from the nets
of the tree's last branch level onto leaf nets below the same branch; 12
found no leaf with room under the fanout limit and stayed. The leaf balancing
then delayed 787 leaf nets (latest flip-flop 2.976 ns on placement
estimates), hold repair inserted 3,721 buffers, and the clock gates were split
into 151 copies as in R3. Global routing ended with no overflow at
-0.12 ns (TNS -0.16 ns), against -0.04 ns in R3. Detailed routing ended with
no violation and no antenna. The 20 longest signal nets of the detailed
route had 0.983 to 1.010 times their global-routed length
(``make -f scripts/checks.mk report-net-lengths``, 2.25 to 2.86 mm routed).

The routed repair stage gave the following figures at the slow corner in the
functional mode, from its own report, which times the database as ``signoff``
does (both modes, slow and fast, 5% OCV, capacitance scaled by 1.12 and 0.88).

=====  ================  =========  ==========  =====  ======================
Round  Setup WNS / TNS   Endpoints  Hold (ns)   Slew/  Buffered nets; cells
                                                cap    changed / nets routed
=====  ================  =========  ==========  =====  ======================
0      -1.435 / -63.80   210        -0.069 (f)  42/16  37; 198 / 1,522
1      -0.794 / -38.98   98         +0.038 (f)  2/0    5; 45 / 289
2      -0.480 / -7.96    50         +0.038 (f)  0/0    1; 6 / 18
3      +0.055 / 0.00     0          +0.038 (f)  0/0    (stage ends)
=====  ================  =========  ==========  =====  ======================

Buffered nets are the nets that got a ``sg13g2_buf_8`` beside their driver
before repair: nets over the slew or capacitance limit on their extracted
wires, and nets of failing setup paths whose routed wire is over twice the
half perimeter of their pins. (f) marks the fast corner. No net had partial
parasitics in any round. In R3 the same stage had ended at -0.285 ns with 10
slew and 6 capacitance pins (record 18).

3. Sign-off of the base
=======================

``signoff run signoff/oneida_rfi.toml --record`` on the base gave ``SIGNOFF
FAIL`` with 24 checks passed. It read the list of open items of R3: its rows
for setup, slew, capacitance and parasitics had nothing failing under them,
and a row with nothing under it fails its check (parasitics, slack,
electrical). Clocks was open. The figures:

=================================  ==========================================
Item                               R4 base
=================================  ==========================================
Setup, slow, functional            +0.055 ns (u_detect/frame3[1] to
                                   u_detect/distance4[14])
Setup, slow, shift                 +1.005 ns
Hold, fast, both modes             +0.038 ns (u_tile/u_tile_ram3 write data)
Recovery, slow                     +0.316 ns
Slew, capacitance, fanout          none over; worst slew 0.482 of 0.595 ns at
                                   an SRAM input, worst capacitance 58.5 of
                                   64 fF at an SRAM output
Parasitics                         every one of 78,369 loaded nets
Clock pin slew, typical            174.8 ps at spare_337_flop, 1 of 10,463
                                   pins (R3: 430.7 ps at 14)
Port register skew, slow           0.177 ns
IR drop                            VDD 0.197%, VSS 0.208%
DRC, LVS, routing, antenna         clean
Cells (buffers and ties aside)     57,438
Power, typical, workload           174.7 mW
=================================  ==========================================

The one clock pin over its slew limit belongs to a spare flip-flop that the
tree builder had left on a branch net and that ``flow/clock_leaves.tcl``
moved to the nearest leaf with room, whose buffer stood 235 um away.

4. Own checks
=============

``make project-checks`` ran in ``make signoff`` after both sign-off runs.

==========================  =====  =============================================
Check                       Result Figures
==========================  =====  =============================================
``scripts/clock_tree.tcl``  FAIL   skew 0.675 ns slow (limit 0.6), 0.338 fast;
                                   insertion 2.604 and 1.189 ns; macro lead
                                   0.367 ns at most
``scripts/scan_shift.sh``   PASS   9 chains, 1,556 shift cycles
``scripts/spare_reach.tcl`` PASS   2.70% of 80,736 instances, 74.2 um at worst,
                                   9 clusters near the refill weights
``scripts/no_topmetal2.py`` PASS   no TopMetal2 shape
``scripts/layer_xor.py``    PASS   7 base layers and datatypes clean
``scripts/utilization.tcl`` PASS   52.98% at the floorplan
==========================  =====  =============================================

Three tile SRAM clock pins come after the mean flip-flop arrival (u_tile_ram2
by 0.087 ns, u_tile_ram5 by 0.018 ns at slow, u_tile_ram3 by 0.005 ns at
fast), all before the latest flip-flop, which is what the script judges as a
lag. ``scripts/respin_gates.tcl`` is not part of ``make signoff`` at
c223d81; it was run by hand on R4's two databases (``make
check-respin-gates``): PASS, change A 5 and change B 21 spare cells. Later
commits run it in ``make signoff``.

5. Respin
=========

The respin ECO ran on R4's routed base on 4 threads, beside the base's
sign-off. It took change A from 5 spare cells and change B from 21: the two
more are the inverters that carry the zero fill over its 1,607 um to the
register file. The first detailed route left no antenna pin, so neither the
jumper pass nor the spare gate area was needed. ``signoff run
signoff/oneida_rfi_respin.toml --record`` from the patched tree gave
``SIGNOFF FAIL`` with 24 checks passed, for the same reason as the base's
(the R3 rows for antenna, setup, slew, capacitance and parasitics had
nothing under them); clocks was open with the base's one slew pin. Setup
+0.055 ns, hold +0.038 ns, no slew, capacitance or antenna miss, frozen
6 of 6 (no cell added, removed, moved or resized), equivalence and RTL
match with the patched RTL, DRC, LVS, routing and IR drop clean.

6. Not run
==========

The views (``make views``) are given in section 8.

7. Release bars
===============

After the open items above were committed (3f3229a) and pulled, and the
respin tree was made again from that commit so that it read them too, ``make
release`` ran ``signoff run --release`` on both revisions side by side, on 6
cores each.

========  ====================================================================
Revision  Verdict
========  ====================================================================
Base      ``SIGNOFF FAIL``, 28 passed; failed: clocks (the one clock pin over
          its slew limit, an open item, which the release bars fail);
          record 18 of 18
Respin    ``SIGNOFF FAIL``, 29 passed; failed: clocks (the same pin); record
          18 of 18
========  ====================================================================

Every other check passed under the release bars on both revisions, DRC
included. The skew is an own check (``scripts/clock_tree.tcl``) and is not
among ``signoff``'s checks.

8. Views
========

``make views`` ran after the release bars and wrote, for each revision, into
``build/views/base`` and ``build/views/respin``: the filled GDS (116 MB), the
LEF abstract, Liberty views at the slow and fast corners (each written by an
OpenROAD session with that corner alone), the netlist, the SPEF of each of
the three sign-off corners, the SDC of both modes, the spare map and the XOR
log (PASS, 7 base layers and datatypes clean). No view failed. The views are
built, not committed.

9. Continuous integration
=========================

``.ci/run`` in a fresh clone of 3f3229a, started with an empty environment
apart from ``PATH`` (so with no ``HOME`` and no tool variables), gave "5
passed, 0 failed" (function 144 s, xcheck 2 s, place 834 s, early 39 s,
floorplan 10 s). The later commits change only documents, the list of open
items' wording and the run records.

10. Layout picture
==================

The layout picture of R4 was the flow's final report view
(``reports/.../base/final_all.webp.png``), scaled to 1,000 pixels wide by
ImageMagick: ``convert final_all.webp.png -resize 1000x -colors 256
PNG8:layout_routed.png``. It showed neither the bands nor the macro names,
and it was replaced by the pictures of R6 that ``make pictures`` draws (run
record 24).
