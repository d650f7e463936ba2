.. ==========================================================================
.. 13_r2.rst  run R2, clean-checkout build and whole sign-off of the base
.. ==========================================================================

=====================================================
Run R2: base revision on the data-flow floorplan
=====================================================

1. Build
========

Run R2 was built from a clean checkout on 8 threads. Synthesis, floorplan and
placement ran at ``6d32a5d``. The checkout was then brought to ``e4cdfb3``,
which changes only the tree step (levels balanced across the clock gates,
early leaves delayed, macro clock lead of 0.34 ns), and the flow was run again
from the tree. No input of synthesis, floorplan or placement differs between
the two commits, so a clean build of ``e4cdfb3`` or later reproduces the same
placement. Base-layer fill and a whole ``signoff`` run with ``--record``
followed at ``be53b2e``, which changes documents only, then
``make -k project-checks``.

The stages took 45 s (synthesis), 38 s (floorplan), 8.4 min (placement),
3.5 min (tree and repair), 13.8 min (global routing and repair), 39.5 min
(detailed routing with four antenna rounds) and 4.5 min (fill, report, GDS).
The sign-off run took about 53 minutes, most of it in DRC (3,114 s).

2. Flow figures
===============

The tree step moved all 19 macro clock pins up the tree and removed 50
buffers, and the leaf balancing delayed 174 leaves. Hold repair after the tree
inserted 3,487 buffers, most on scan links between neighbouring leaves.
Global routing had no overflow:

.. code-block:: text

   Metal2          294302        140897           47.87%             0 /  0 /  0
   Metal4          724186         85232           11.77%             0 /  0 /  0
   Total          2405246        607564           25.26%             0 /  0 /  0

The flow's own figures at the slow corner are given in the following table,
against run R1.

=======================================  ================  ================
Figure                                   R1                R2
=======================================  ================  ================
Setup WNS after placement (ns)           0.00              -2.43 (no repair)
Setup WNS / TNS at global route (ns)     -0.78 / -5.41     -0.01 / -0.01
Setup WNS / TNS, final (ns)              -2.18 / -46.75    -1.29 / -19.51
Setup endpoints failing, final           (none)            60
Slew / capacitance / fanout, final       (none)            33 / 8 / 19
Router violations                        0                 0
Design area, final (mm2)                 2.67              2.71
=======================================  ================  ================

3. Sign-off
===========

The verdict was ``SIGNOFF FAIL``: 19 checks passed, and the failing ones are
listed with their lines below. Several checks failed only because the
pending list still named R1's misses, which R2 no longer has (routing short,
LVS short, TopVia1 markers, VSS drop, RTL match); those rows are removed.

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -1.9213 ns, u_sched/label_read[0]$_DFFE_PN0P_/Q
                 to u_detect/warm0[1]$_DFF_PN0_/D; 168 of 21530 endpoints miss
   FAIL  slack   recovery/func/slow_1p08V_125C: -0.21414 ns; 12 of 10027 endpoints miss
   FAIL  slack   hold/func/fast_1p32V_m40C: -0.023008 ns; 1 of 21468 endpoints miss
   FAIL  electrical  slew/func/slow_1p08V_125C: 49 pins over; worst 4.608 ns (at most 2.507)
   FAIL  electrical  capacitance/func/slow_1p08V_125C: 13 pins over; worst 391.8 fF (at most 300)
   FAIL  electrical  port_buffers: 11 ports meet logic with no buffer or pad between
   OPEN  clocks  slew/func/typ_1p20V_25C: 306.83 ps (at most 150); 3 of 10396 pins over
   FAIL  antenna nets: 1 nets break an antenna rule: net33817 on Metal2 (ratio 257.90)
   PASS  ir      drop/VSS: 0.2145 %; drop/VDD: 0.17358 %
   PASS  drc     deck: ran 862 KLayout rules (TopVia1 markers of R1 gone)
   PASS  lvs     compared 207255 instances, 79990 nets and 173 ports
   PASS  rtl     10027 of 10027 registers' clocks and edges proved equal to the RTL

The figures of the run are in ``runs/signoff.csv``. Power was 173 mW at the
typical corner on the workload run, and the design holds 57,438 cells,
buffers and ties aside.

4. Own checks
=============

The own checks gave the following results.

===========================  ========  =====================================================
Check                        Result    Figure
===========================  ========  =====================================================
``scripts/clock_tree.tcl``   fail      insertion 2.641 ns slow, 1.203 ns fast; flip-flop skew
                                       0.748 ns slow, 0.387 ns fast; 4 macro pins lead by
                                       0.419 to 0.453 ns at slow
``scripts/scan_shift.sh``    pass      9 chains (8 of 1,291 or 1,292 and 1 of 67) shift clean
``scripts/spare_reach.tcl``  fail      2.33% of 79,306 instances; 0 cells beyond 80 um
                                       (75.6 um at worst); 8 clusters by the refill weights
``no_topmetal2.py``          pass      no TopMetal2 shape
``layer_xor.py``             pass      7 base layers and datatypes XOR clean against the respin
``utilization.tcl``          pass      52.98%
===========================  ========  =====================================================

5. Diagnosis
============

Global routing ended 0.01 ns short, so the floorplan and the repair before
routing hold. Detailed routing again lengthened a few nets that cross the
tile rows, now by about 1.3 ns on the worst path against 1.4 ns in R1 and on
60 endpoints against 214: the scheduler's labels into the detector's warm-up
registers, the reset tree into the north street and a few tile write data
nets. A repair stage on the routed wires, timed as sign-off times them, is the
fix; the flow has none yet.

The clock skew and the macro lead were set on placement estimates. After
extraction the mean flip-flop arrival came out 0.36 ns earlier (2.154 ns
against 2.51 ns), so a lead of 0.34 ns on the estimate became up to 0.45 ns,
and the delay lines of FFT stage 4 arrived 0.27 ns earlier than the leaf
balancing saw. The balancing should run on the routed wires, in the repair
stage, with the lead window checked there too. The spare share needs about
3.3% at global placement, since hold repair and the tree add about a tenth to
the instances afterwards. The scan ports need their buffers after the scan
stitch. None of these four fixes is in the committed flow, so that R2 can be
rebuilt from it as it stands.
