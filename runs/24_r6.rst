.. ==========================================================================
.. 24_r6.rst  run R6, R4 with the clock pin stage
.. ==========================================================================

==========================================
Run R6: R4 with the clock pin stage
==========================================

1. Build
========

Run R6 is a copy of R4's clone and build folder (record 22), pulled to the
commits that add ``flow/clock_pins.tcl`` (92bd639, 9633dd9) and the open
items without the clock pin row (ffaf1eb). Every stage up to the routed
repair is R4's: its inputs did not change, and make took them as up to date.
``make fill-base`` then ran the new stage, the finish stage, the GDS and the
base-layer fill, and ``make signoff`` both sign-off runs, the respin and the
own checks. The first start of the stage, at 92bd639 with a threshold of
120 ps, found 18 pins over it, 16 of them behind balance buffers and within
the 150 ps limit (up to 147.5 ps); it was stopped before routing, and
9633dd9 set the threshold to the limit.

2. Clock pin stage
==================

The stage timed R4's repaired database at the typical corner on its own
nominal extraction. One flip-flop clock pin was over 150 ps:
``spare_337_flop`` at 174.8 ps on ``clknet_leaf_554_clk_regs``, the figure
that ``signoff`` had read on R4. It got a ``sg13g2_buf_8`` beside the leaf's
driver; the two touched nets were routed again. ``signoff run --only
clocks,slack,electrical,parasitics`` on the finished base (its own output
folder) then found no clock pin over the limit, setup +0.0549 ns and hold
+0.0378 ns, against +0.0547 and +0.0379 ns in R4.

3. Sign-off of the base
=======================

``signoff run signoff/oneida_rfi.toml --record`` on R6's base, with the open
items of ffaf1eb (only the project's own ``clock_skew`` row), gave ``SIGNOFF
PASS oneida_rfi: 28 passed`` (not applicable: lock, frozen, rebuilt, levels,
faults, record). Figures against R4's: setup +0.0549 ns (R4 +0.0547), hold
+0.0378 ns (+0.0379), worst clock pin slew at typical 147.6 ps (174.8 ps),
port register skew 0.177 ns, IR drop VDD 0.197% and VSS 0.208%, DRC, LVS,
routing and antenna clean, 57,438 cells, 174.7 mW.

``make signoff`` started this run and was stopped once the respin was built
and the base's sign-off was running in its DRC, since its recipe would have
waited for that DRC before judging the respin. The base's sign-off went on
to its end; the respin's sign-off with ``--record`` was then started by hand
in the patched tree, and the own checks and the gate count by hand with
``make -k project-checks`` and ``make check-respin-gates``.

4. Own checks
=============

=============================  =====  ==========================================
Check                          Result Figures
=============================  =====  ==========================================
``scripts/clock_tree.tcl``     FAIL   skew 0.675 ns slow (limit 0.6), 0.338
                                      fast; insertion 2.604 and 1.189 ns;
                                      macro lead 0.367 ns at most
``scripts/scan_shift.sh``      PASS   9 chains, 1,556 shift cycles
``scripts/spare_reach.tcl``    PASS   2.70% of 80,737 instances, 74.2 um
``scripts/no_topmetal2.py``    PASS   no TopMetal2 shape
``scripts/layer_xor.py``       PASS   7 base layers and datatypes clean
``scripts/utilization.tcl``    PASS   52.98% at the floorplan
``scripts/respin_gates.tcl``   PASS   change A 5, change B 21 spare cells
=============================  =====  ==========================================

5. Release bars of the base
===========================

``signoff run signoff/oneida_rfi.toml --release`` on R6's base, in its
clone at ``ffaf1eb`` with the ``runs/signoff.csv`` that the recorded run had
written there (the file that 4b4155d commits), on 6 cores beside the respin's recorded run, gave ``SIGNOFF PASS oneida_rfi:
29 passed`` (not applicable: lock, frozen, rebuilt, levels, faults), record
18 of 18.

6. Respin
=========

The respin ECO ran on R6's routed base in ``make signoff`` (4 threads): the
same clusters as in R4, change A from 5 and change B from 21 spare cells, no
antenna pin after the first detailed route. ``signoff run
signoff/oneida_rfi_respin.toml --record``, started by hand in the patched
tree (section 3), gave ``SIGNOFF PASS oneida_rfi_respin: 29 passed`` (not
applicable: lock, rebuilt, levels, faults, record): frozen 6 of 6 against
R6's base (no cell added, removed, moved or resized), equivalence and RTL
match with the patched RTL, bench, coverage and mutants on it, setup
+0.0548 ns, hold +0.0379 ns, worst clock pin 147.6 ps, no slew,
capacitance or antenna miss, DRC, LVS, routing and IR drop clean. Its
record rows joined the base's in ``runs/signoff.csv`` by
``scripts/merge_record.py``. The layer XOR of the two filled GDS files is
clean on 7 base layers and datatypes (section 4).

7. Release bars of the respin
=============================

After its recorded run, the respin's record rows were merged into
``runs/signoff.csv`` of R6's clone, and ``signoff run
signoff/oneida_rfi_respin.toml --release`` ran in the patched tree on 12
cores: ``SIGNOFF PASS oneida_rfi_respin: 30 passed`` (not applicable: lock,
rebuilt, levels, faults), record 18 of 18.

8. Views
========

``make views`` in R6's clone wrote, for each revision, the filled GDS, the
LEF abstract, Liberty views at the slow and fast corners (each written by an
OpenROAD session with that corner alone), the netlist, the SPEF of each
sign-off corner, the SDC of both modes, the spare map and the XOR log (PASS,
7 base layers and datatypes clean) into ``build/views``. No view failed.
They are built, not committed.

9. Continuous integration
=========================

``.ci/run`` in a fresh clone of 77263a0 (which holds ``flow/clock_pins.tcl``
and the threshold of 9633dd9), with an empty environment apart from
``PATH``, gave "5 passed, 0 failed" (function 121 s, xcheck 2 s, place 626 s,
early 35 s, floorplan 10 s). The later commits change only documents, the
record and the run records.

10. Layout pictures
===================

``make pictures PICTURE_RUN=R6``, with ``CHECK_RESULTS`` and
``CHECK_PARASITICS`` set to R6's base results and sign-off parasitics, drew
the three pictures below with ``scripts/layout_pictures.tcl`` in OpenROAD's
GUI without a display (2 threads, 35 s in all). Each one is 2,000 x 1,326
pixels, reduced to 256 colours by ImageMagick, and its caption names the
run, the database and the die size. The pictures are listed in the
following table.

=========================  ==============  ===============================================  =======
File                       Database        Content                                          Size
=========================  ==============  ===============================================  =======
``layout_placed.png``      ``3_place.odb`` cells by unit, macros by instance name, band     0.60 MB
                                           heights, macro rows and channel widths
``layout_routed.png``      ``6_final.odb`` signal and clock wires on Metal1 to Metal5,      1.02 MB
                                           macros by instance name
``layout_clock.png``       ``6_final.odb`` every net and driver of the ``clk`` tree by      0.39 MB
                                           its late arrival, 0.4 ns a colour, with the
                                           clock gates marked
=========================  ==============  ===============================================  =======

The rulers of the placed picture are measured between macro edges on the
database. They give an FFT band of 698.41 um, a south street of 180.53 um,
a north street of 182.02 um, a spine of 285.01 um and two pair channels of
121.68 um, as in the specification's floorplan section. The clock picture
times the tree at the slow corner on the sign-off SPEF without derate. The
script reached 3,901 tree nets and 212 clock gates from ``clk``, and the
latest arrival at a driver is 2.603 ns. Most tree nets (about 2,300) are
driven between 2.0 and 2.4 ns, and 29 later. Most of those 29 lie behind the refill
and detector clock gates in the south street, and six are leaves in the
north-west corner.

The power grid is not drawn in the routed picture, nor the ``reg_clk`` tree
in the clock picture. The layer colours of the routed picture's legend are
fixed in the script, as read off the GUI's drawing, and would not follow a
change of the GUI's palette.

The committed pictures are now those of run R7, drawn the same way (run
record 26).
