.. ==========================================================================
.. 18_r3.rst  run R3, clean-checkout build with the routed repair stage
.. ==========================================================================

==============================================
Run R3: both revisions with the routed repair
==============================================

1. Build
========

Run R3 is a clean clone of the repository built with ``make signoff`` on 8
threads. The stages ran at the commits given in the following table. Each
later commit changed none of the files that the earlier stages read, apart
from the two noted.

============================  ========  ==============================================
Stages                        Commit    Note
============================  ========  ==============================================
Synthesis, floorplan          65fc80e   placement stopped on EST-0104 (port buffers)
Placement to detailed route   77a8514   parasitics estimated again before the buffers
Routed repair                 62ab2b1   no leaf balancing after routing (run 17)
Finish onward                 31a5133   sessions end by ``exit``
============================  ========  ==============================================

The routed repair was first started at b067b22, which balanced the clock
leaves again in its first round. It would have delayed 2,130 leaf nets and
routed 25,866 nets again, and was stopped. At 62ab2b1 the stage ran three
rounds and wrote its database, and its last session then stopped on a
``return`` outside a procedure. 31a5133 ends the sessions by ``exit`` and
copies the repaired database by content. Its database was kept as written
(its date was set after the pull, so that make did not run it again), and
the build went on from the finish stage.

2. Flow
=======

Global routing ended with no overflow at -0.04 ns (TNS -0.04 ns), against
-0.01 ns in R2. Detailed routing took 29 minutes. The port buffers now go in
after the scan stitch, 83 input and 73 output buffers against 74 and 64 in
R2. The spare grid placed 436 clusters (2,180 cells) on 60,512 instances,
3.6%. After the tree 19 macro clock pins moved up within a lead of 0.22 ns,
the leaf balancing delayed 9 leaf nets, and hold repair inserted 3,749
buffers (3,487 in R2).

The routed repair stage gave the following figures at the slow corner in
the functional mode, from its own report.

=====  ================  =========  ==========  =====  ====================
Round  Setup WNS / TNS   Endpoints  Hold (ns)   Slew   Cells changed / nets
=====  ================  =========  ==========  =====  ====================
0      -1.397 / -82.20   200        -0.040 (f)  52/17  168 / 925
1      -0.973 / -22.27   75         +0.028 (f)  10/8   27 / 150
2      -0.285 / -0.36    2          +0.030 (f)  10/6   (stage ends)
=====  ================  =========  ==========  =====  ====================

Slew gives the slew and capacitance pins over their limits, and (f) marks
the fast corner. Round 0 is the routed database as the route stage left it.
Repair on estimates ended above zero each round (+0.051 and +0.072 ns), and
the routed wires of the changed nets took 1.0 and 0.3 ns of it back.

A fourth measurement was made on a copy of the stage's database with one
more round (run 19, section 5): setup -0.039 ns at 2 endpoints, slew and
capacitance unchanged at 10 and 6 pins.

The remaining slew and capacitance pins are on nets that the router takes
round a tile row. ``label_warm[1]`` runs from ``u_sched`` in the FFT band to
``u_detect/warm0[1]`` 225 um away between its pins, and is routed over
1,503 um. Repair sizes and buffers a net from the Steiner tree of its pins,
which sees 225 um, so it leaves the driver (``sg13g2_a22oi_1``) as it is.
The 20 longest routed nets lie within 1% of their global-routed length
(``report-net-lengths`` on R3, 3.04 to 2.31 mm), so the global route already
holds the detours that repair does not see.

3. Sign-off of the base
=======================

``signoff run signoff/oneida_rfi.toml -v --record`` judged the base in both
modes at three corners and wrote runs/signoff.csv. The verdict was
``SIGNOFF FAIL``, 23 checks passed, with antenna, parasitics, slack and
electrical failed and clocks open. The figures against R2 are given in the
following table.

======================================  ======================  ======================
Figure                                  R2                      R3
======================================  ======================  ======================
Setup, slow (ns), failing endpoints     -1.92, 168              -0.285, 2
Recovery, slow (ns)                     -0.214                  met
Hold, worst corner (ns)                 -0.023 (fast)           +0.030 (fast)
Slew / capacitance pins over, slow      49 / 13                 10 / 6
Clock pin slew, typical (ps), pins      306.8, 3                430.7, 14
Antenna nets                            1                       0
Scan ports without a buffer             11                      0
Nets with partial parasitics            0                       1
Clock skew, sign-off figure (ns)        (not recorded)          1.063
Power, typical, workload (mW)           173                     172.6
Static IR drop (VDD / VSS)              0.17% / 0.21%           0.19% / 0.20%
DRC, LVS, routing, grid, rtl, equiv     clean                   clean
======================================  ======================  ======================

The run read the pending list of R2. Four items failed only because their
rows had nothing left under them (antenna nets, port buffers, recovery and
hold), and the parasitics miss had no row. With the list of 3586261,
``signoff run --release`` on the same database gave ``SIGNOFF FAIL`` with 25
checks passed and parasitics, slack, clocks and electrical failed, each
failing item under its pending row, and the record check passed on all 18
figures. The worst setup path
runs through the refill arithmetic and ends on an ``sg13g2_a21oi_2`` that
drives 219 fF of a detoured net to ``u_refill/out_re[7]``. The tie-low net
of spare cluster 246 has partial parasitics at every corner, although the
router's check and LVS pass on it; its cause was not found.

The skew is worse than R2's. Of 10,396 flip-flops, 84 arrive after 2.5 ns at
the slow corner and 346 before 1.9 ns, with the bulk between 1.9 and 2.2 ns
(own timing on the stage's extraction). The latest sit behind the clock
gates of the refill and detector stages (``u_refill/keep_own2`` behind a
gate copy with one register, the ``u_refill/own_*3`` registers behind the
stage 3 gate).

4. Own checks of the base
=========================

``make -k project-checks`` ran on the base after both revisions were built.
The figures are given in the following table.

=============================  ====================================  ======
Check                          Figure                                Result
=============================  ====================================  ======
Clock insertion, slow / fast   2.854 / 1.344 ns                      pass
Clock skew, slow / fast        1.063 / 0.558 ns                      fail
Macro clock lead               0.314 ns at most, none lags           pass
Scan shift                     9 chains, 10,463 flip-flops           pass
Spares                         2.73% of 79,945, reach 73.5 um        pass
TopMetal2                      no shape                              pass
Base-layer XOR with respin     7 layers and datatypes clean          pass
Utilization at floorplan       52.98%                                pass
=============================  ====================================  ======

Nine spare clusters lie within 80 um of the 16 refill weight registers.

5. Run 19: one more repair round
================================

The stage's database of R3 was copied into a work folder of its own and the
stage of 31a5133 was run on it with ``ROUTE_REPAIR_ROUNDS=1`` on 4 threads.
Its first round measured what R3's last round had measured, changed 6 cells
and routed 92 nets again, and its second round measured -0.039 ns at 2
endpoints, hold +0.032 ns at the fast corner, and 10 slew and 6 capacitance
pins as before. The session ended by ``exit`` without an error. A third
repair round therefore nearly closes setup, while the slew and capacitance
pins need a repair that reads the routed length of a net. This database is
not part of the release.

6. Respin
=========

In the same run the ECO script built change A from 5 and change B from 19
placed spare cells on R3's routed base (``scripts/respin_gates.tcl``: every
change within 30 spare cells), and routed 50 nets again. The detailed route
took 25 minutes on 2 threads. It left 2 antenna nets on the respin's own
Metal3 wires, and ``repair_antennas -jumper_only`` left both in three passes
of about 15 minutes each. The base-layer XOR of the two filled GDS files was
clean on 7 layers and datatypes.

``make signoff`` passed ``--release --record`` to both runs, which
``signoff`` refused (``CI and releases compare figures with the record``).
The respin tree was therefore made again from 3586261, with the pending list
of R3, and ``signoff run signoff/oneida_rfi_respin.toml -v --record`` judged
it: ``SIGNOFF OPEN``, 24 checks passed, with antenna, parasitics, slack,
clocks and electrical open. Frozen, equivalence and RTL match against the
patched RTL, bench, coverage, mutants, DRC, LVS, routing and IR drop pass.
Its 16 figures joined the base's in runs/signoff.csv
(``scripts/merge_record.py``).

Besides the base's misses, change B's set condition runs from
``spare_326_nor`` beside the refill to ``spare_396_nor`` and
``spare_396_mux`` beside the register file, about 1.6 mm, on a
``sg13g2_nor2_1``, with a slew of 3.716 ns against 2.507 ns. The ECO script
takes the free cluster nearest to the registers that each part of a change
serves, and puts no spare buffer on the net between the parts.

7. Views
========

``make views-base`` and ``make views-respin`` wrote, for each revision, the
filled GDS, the LEF abstract, Liberty views at the slow and fast corners
(each from an OpenROAD session with one corner loaded), the netlist, the
SPEF of the three corners from sign-off, the SDC of both modes, the spare
map and the XOR log into build/views. The finish stage's GDS merge ran again
for the base views, since ORFS found the merged GDS out of date, and the
filled GDS was written again from it. Nothing checked the views beyond
their headers (the slow and fast Liberty views name their own corner).

8. Release bars
===============

``signoff run --release`` ran on the base after its recorded run (section 3).
On the respin it was started after the recorded run. The first attempt was
stopped after 3 minutes with the views step, which had been started in the
same process group and was stopped because its phony prerequisites ran the
respin's ECO again (fixed in the Makefile). The second attempt gave
``SIGNOFF FAIL`` with 25 checks passed and antenna, parasitics, slack, clocks
and electrical failed, each failing item under its pending row, and the
record check passed on all 18 figures.

9. Not run or not checked
=========================

No single ``make signoff`` at one commit was run, and ``make release`` as a
target was not run (its two commands were run by hand). The views were not
checked by a tool. The cause of the partial parasitics of
``spare_246_low_net`` was not found. The 20 longest nets of R3 were read from
the routed database before the repair stage (``5_2_route.odb``).
