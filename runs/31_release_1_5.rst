.. ==========================================================================
.. 31_release_1_5.rst  schedule faults, functional SDC, R22 to R24
.. ==========================================================================

==================================================================================
Run 31: the schedule faults of release 1.4, the functional SDC and runs R22 to R24
==================================================================================

1. Schedule faults
==================

Release 1.4 lost and corrupted samples in legal traffic and missed the line
latency bound. Each fault was first reproduced by a bench case written from
the specification, then mended in ``rfi_input`` and ``rfi_sched`` (a95f076).
The mended schedule was read against the requirements and the plan alone,
which found one more fault of the same kind (case ``pause``, DR32).

Descriptor slots. The port loaded slot ``n mod 4`` at the first sample of a
line, and the inverse copied its fields only when line n's inverse started.
A short line n + 3 closed while the two-entry input buffer took the first
sample of line n + 4, whose descriptor then replaced line n's. The first
sample of line n + 4 is now held at the port until the inverse of line n
has copied its descriptor. The other stores indexed by a line number modulo
their depth were checked against the same assumption: the overlap-add line
queue (two entries) is written at an inverse start, which needs the line
before to have fed all its frames, so its drain is two hops behind at most;
the label queue holds forward frames only; the slot release of the forward
context counts inverse progress and holds a frame until its slot is read.

One-sample lines. The per-slot tile-last flag gave the descriptor load
priority over the closing sample. For a line of one sample both fall in the
same cycle, so the flag stayed 0. The closing sample now wins.

Latency. Three causes were found. A flush frame begun a few points before
the next line's close ran its 512 cycles, and the lag it left was kept by
every later line, since a flushing inverse takes exactly the input's line
time. The discarded samples of a long line n + 1 delayed line n and all
lines after it. After a late close of an F = 4 tile, two F = 4 inverses ran
back to back while a fast source closed the F = 3 lines behind them. Line n
now starts at sample L - 1 of line n + 1, no flush begins while the port is
in the last hop of a line, and sample L - 1 of line n + 2 is held until the
inverse of line n is in the last quarter of its last frame. The steady
latency rises from 555 to 810 cycles, because the wait for a close keeps the
last two hops of the line before in the pipeline (768 cycles of output).

The runs were chained to existing bench entries, since the bench has twelve
at most. Before is the RTL of 14e5848 (release 1.4) with the bench of
49e8e4f; after is 9c0b7c2, in ``signoff run --only lock,design,bench`` of
that commit (16 of 16 items passed).

=====================  ==========================  ==============================================  ======================
Run                    Case                        Before                                          After
=====================  ==========================  ==============================================  ======================
backpressure,          ``descriptor``              fail, output differs from sample 6,274 on       pass
descriptor                                         (line 10 built as an F = 3 line)
backpressure,          ``weights``                 fail, output differs from sample 8,704 on       pass
descriptor                                         (a line refilled with line n + 4's weights)
errors, tile_end       ``single``                  fail, output differs from sample 9,216 on       pass
errors, tile_end       ``single_end``              fail, 0 of 512 samples out 8,704 cycles after   pass, out after 5,911
                                                   the line's only sample                          cycles
tiles, latency         ``backlog`` (case a)        pass, 821 cycles                                pass, 822 cycles
tiles, latency         ``longline`` (case b)       fail, 1,033 cycles                              pass, 810 cycles
tiles, latency         ``longtile`` (case c)       fail, 1,402 cycles                              pass, 810 cycles
tiles, latency         ``pause`` (DR32)            fail, 1,118 cycles                              pass, 940 cycles
gaps, recovery         ``steady3``, ``steady4``    pass, 554 and 555 cycles                        pass, 810 cycles
                       (stall of 1 to 3 us)
gaps, recovery         ``steady3`` (stall of 910   fail, 1,043 cycles on 7 lines                   pass, 810 cycles
                       cycles)
=====================  ==========================  ==============================================  ======================

Case ``pause`` gives 940 cycles with each of its three pauses; the recovery
figures count from the second line that closes after the stall. The
report's figure for case (a), 1,025 to 1,030 cycles, was not reproduced:
the bench's traffic for that case stays at 821 cycles on the old RTL at every
start offset, seed, source pattern and tile order that was tried, so case
``backlog`` does not fail before the mend. The lasting lag that case (a)
shows arises from a flush begun just ahead of a close, which the stall of
910 cycles produces reliably; that run fails before the mend. Without the
hold of sample L - 1 (the first version of the mend) case ``pause`` gave
1,120 cycles, and with a hold from the second half of the last frame 1,068.

In the mutant draw of the mended RTL (``signoff run --only
lock,design,bench,coverage,mutants`` on a copy of the tree), ``line_ending``
stuck at 0 survived until the stall of 910 cycles was added. With it, the
draw catches 30 of 30 and 18 of 20 control mutants, the two survivors being
those of run record 30 that the unit testbenches catch.

2. Functional SDC
=================

``constraints/func.sdc`` applied the functional case analysis only with
``SIGNOFF_MODE`` set, so the file as delivered, and the Liberty abstracts
written from it, timed the test ports with 0 ns of external delay. The file
now holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0 unless
``TIME_TEST_PORTS=1`` is set and ``SIGNOFF_MODE`` is not, the flow's settings
set that option, and ``make views`` clears it (09ab97a). The constraint sets
were compared before and after with a logging stub and with OpenSTA's
``write_sdc``: the flow's, the repair scripts' and sign-off's are unchanged,
and the plain read equals sign-off's. R22's resolved SDC of synthesis,
floorplan and placement is byte for byte that of a build of 14e5848.

3. Global routing of R22
========================

Run R22, ``make signoff`` in a clean checkout of 49e8e4f (19:35), stopped in
the global route stage at 20:32:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          294302        135777           46.14%             0 /  3 / 26
   Metal3          512081        250489           48.92%             1 /  0 /  1
   Metal4          724186        105526           14.57%             0 /  3 / 137
   Metal5          874677        170253           19.46%             1 /  2 / 11
   Total          2405246        662045           27.53%             2 /  8 / 175
   [ERROR GRT-0116] Global routing finished with congestion.

Its resolved SDC up to placement was byte for byte that of trial h0, a
build of 14e5848 (release 1.4's design) on the same machine, whose global
route had no overflow. The congestion report placed every overflowing gcell
in the south band around stage 6 of the FFT, its twiddle multiplier and the
64-word delay memory (y from 165 to 225 um), one or two tracks over in each,
while Metal4 was 15% used over the block. The SRAM supply bars run upright
on Metal4 there, and the flow held back another 15% of Metal4 and Metal5.
That the schedule's new registers moved enough cells to tip this area over
is an inference; the placements of h0 and R22 were not compared. Global
routing alone was run again on R22's tree database with other settings:

=============================================  ==================
Metal2 / Metal3 / Metal4 / Metal5 held back    Overflow
=============================================  ==================
0.65 / 0.50 / 0.15 / 0.15 (R22)                175
0.55 / 0.45 / 0.15 / 0.15                      37
0.65 / 0.50 / 0.05 / 0.05                      0
=============================================  ==================

5a8b66b sets 5% on Metal4 and Metal5 in a hook ahead of the global route
stage, so that the floorplan's settings, which placement reads, stay as
they were and R22's placement and tree are rebuilt unchanged. Trial t23
(the global route stage of 5a8b66b on R22's tree database) routed without
overflow, with a global route estimate of -1.18 ns setup (tns -7.56 ns)
that the routed repair works on; it was stopped in detailed routing. Run
R23, ``make signoff`` in a clean checkout of 5a8b66b (20:46), routed
globally without overflow and reached one violation in its 17th detailed
routing iteration; the session ended while it ran, and it left no result.

4. Input held at the rated rate
===============================

The hold of sample L - 1 (DR32) passed the output's pace back to the input.
With the sink at one sample every 4 cycles, the overlap-add memory paces
the inverse: an F = 4 line's inverse takes the 2,560 cycles of its 640
output samples, while an F = 3 line arrives in 2,048. At sample L - 1 of
each F = 3 line after an F = 4 tile the inverse of the line two before was
about 512 cycles short of its last quarter, and the port waited. The hold
serves only the latency bound, which holds with ``out_ready`` high, so
``rfi_sched`` now keeps a flag, set when the sink refuses an output sample
and cleared when the next inverse line starts, and ``rfi_input`` takes
sample L - 1 without the hold while it is set (9c0b7c2). With ``out_ready``
high the flag never sets, and every bench run with ``out_ready`` high gave
the same log, cycle for cycle, before and after. The other hold of the
port, at the first sample of line n + 4, needs the inverse four lines
behind; in both cases below no hold of either kind was seen.

Run ``saturation`` then ``rated`` (new) drives a source that offers one
sample every 4 cycles on a fixed cadence, catching up after a hold, and a
sink whose ``out_ready`` is high in every fourth cycle. Case ``rated``
repeats three times an F = 4 tile of three lines and an F = 3 tile of four,
TILE_LEN written during each tile's second line; case ``rated_mixed`` has
tiles of one to five lines at F = 3 or 4 drawn at random, TILE_LEN written
ahead of each tile's first line. The run fails when the source falls more
than 2 samples behind its cadence. Bench of 9c0b7c2 built with Verilator
outside ``signoff``, on the RTL of each commit:

==================  ============================  =====================  ========
RTL                 Case                          Longest hold, behind   Verdict
==================  ============================  =====================  ========
14e5848 (1.4)       ``rated``, ``rated_mixed``    0 cycles, 0 samples    pass
5a8b66b             ``rated``                     567 cycles, 164        fail
5a8b66b             ``rated_mixed``               567 cycles, 153        fail
9c0b7c2             ``rated``, ``rated_mixed``    0 cycles, 0 samples    pass
==================  ============================  =====================  ========

The latency cases of section 1 give the same figures on 9c0b7c2 as on
a95f076's RTL: (a) 822, (b) 810 and (c) 810 cycles, ``pause`` 940.

5. Run R24
==========

Run R24 is ``make signoff`` in a clean checkout of 9c0b7c2, with the locked
limits beside it, started at 03:44 on 8 threads. Global routing ended
without overflow (total use 23.1%), with a global route estimate of
-0.317 ns setup (TNS -0.62 ns) and 2.58 mm2 of design area. Detailed
routing ended with no violation. The routed repair, on the flow's
extraction at the slow corner in the functional mode:

=======================  ==================  ===============  ============
Round                    Setup (ns)          Failing          Hold (ns)
=======================  ==================  ===============  ============
0 (routed)               -1.127              387              -0.044
1                        -0.753              29               +0.014
2                        -0.377              9                +0.032
3                        -0.428              9                +0.033
4                        -0.405              8                +0.033
5                        -0.107              11               +0.033
clock pin repair, 0      -0.412              8                -0.046
clock pin repair, 1      -0.419              15               +0.023
clock pin repair, 2      -0.422              8                +0.030
=======================  ==================  ===============  ============

Hold is the worse of the two corners. The clock pin stage gave 78
flip-flops a leaf buffer of their own. The flip-flop skew of the routed
repair's clock trim, with its late derate, stayed at 0.77 to 0.79 ns from
round 1 on (earliest 2.182 ns, latest 2.968 ns), against 0.705 ns that
the trim expected from its changes in round 1.

The failing endpoints are the registers ``u_detect/distance4`` and
``u_detect/below4``. On the extraction of round 4's input (timed again
with OpenSTA from the repair's database and SPEF, 5% late derate), the
worst path, -0.405 ns, starts at ``u_detect/u_stat_ram3/rdata[18]``, a
``sg13g2_sdfrbpq_1`` beside the SRAM whose output drives 0.245 pF of wire
(1.235 ns, 1.26 ns edge), and then an ``sg13g2_o21ai_1`` that drives
0.104 pF (1.845 ns). Neither wire is detoured, so the routed repair's
rule for failing setup nets (a buffer beside the driver of a wire over
twice the half perimeter of its pins) does not take them. In round 5 the
repair's own timing on placement estimates ended at +0.026 ns, and the
extraction after the route gave -0.107 ns; the same registers fail in
every round from 2 on.

R24 went on through metal fill and both sign-offs (ended 09:39), then
``make release`` in the same checkout (09:39 to 09:58):

.. code-block:: text

   SIGNOFF FAIL oneida_rfi (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL oneida_rfi_respin (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

``make release`` gave the same two failures (29 passed in each, the
record check included). Setup at slow in the functional mode is -0.4248 ns
on 8 of 21,689 endpoints (TNS -2.541 ns), from
``u_detect/u_stat_ram3/rdata[21]`` to ``u_detect/distance4[11]``; hold is
+0.030 ns (fast), power 127.45 mW, IR drop 0.128%. The respin's electrical
failure is one fanout of 9 against 8 at ``fanout29051/X``: every status
register of the base shares that reset net of 8 loads, and change B's
sticky status flip-flop took it as the net with the fewest.

The own checks ran on both revisions for the first time; they read:

==========================  ============================================  ============================================
Check                       Base                                          Respin
==========================  ============================================  ============================================
``clock_tree``              fail: insertion 3.150 ns (``spare_359_flop``),  fail: the same figures; mean 2.401 ns,
                            skew 1.004 ns at slow, 0.360 ns at fast;      ``spare_396_flop`` wired in and counted
                            macro lead up to 0.435 ns
                            (``u_delay_ram128``), mean 2.403 ns
``spare_reach``             pass, least 4 clusters at                     pass, least 4 at the same register
                            ``u_refill/eff_w_next[0]`` of 16 registers
``no_topmetal2``            pass                                          pass
``scan_shift``              pass, 9 chains, 1,557 cycles                  (base only)
``layer_xor``               pass, 7 base layers and datatypes             (both GDS)
``utilization``             pass, 52.58% against 52%                      (base only)
==========================  ============================================  ============================================

6. Clock tree and respin faults of R24
======================================

R24's final database was timed again with OpenSTA on sign-off's slow
extraction, without derate, listing every ``clk`` flip-flop pin. Of the
10,427 sinks (macro pins included), 10,381 arrive before 2.7 ns; the 46
latest (2.78 to 3.15 ns) all sit behind the clock pin stage's buffers. That
stage had buffered 78 flip-flops at 152 to 505 ps at typical, 59 of them on
nets of the routed repair's leaf balancing (``clock_balance_routed0_*``);
the worst, 400 to 505 ps, were on four leaves of 490 to 578 um behind an
``sg13g2_buf_2`` of that balancing. The routed balancing had delayed 1,510 leaf nets
(R21: 92), since it took the latest flip-flop at 3.056 ns where the
trim, which leaves spares out, saw 2.870 ns: a spare far from its leaf
set the floor, and almost every leaf was below it.

2358715 leaves spare flip-flops out of the routed balancing and puts
``sg13g2_buf_8`` beside the leaf's driver for a leaf whose flip-flops span
more than 150 um; the tree stage's balancing is unchanged. On a copy of
R24's routed database (trial tr25, 4 threads) the first round then took
the latest flip-flop at 2.870 ns and delayed 286 leaf nets, 5 of them
wide. Its rounds, on the flow's extraction at slow in the functional mode:
-1.127 ns (387 endpoints), -0.422 (10), +0.017, +0.013, +0.094 and +0.094
ns, hold +0.031 ns at fast and no slew or capacitance miss at the end. The
clock pin stage then gave 21 flip-flops a leaf buffer (R24: 78), and the
routed repair after it ended at +0.090 ns setup and +0.031 ns hold (fast).
``scripts/clock_tree.tcl`` on that database, with the flow's last
extraction of each corner in place of sign-off's, passed: insertion
2.923 ns at slow (``spare_342_flop``) and 1.390 ns at fast, skew 0.578 and
0.320 ns, macro leads 0.173 to 0.376 ns at slow and 0.049 to 0.140 ns at
fast. The skew is 22 ps and the insertion 77 ps inside their limits.
f9387c1 lets change B take, where the status registers' reset nets
are full, the net of the same reset buffer tree with room whose driver is
nearest; on R24's base the ECO took ``net29047`` (4 loads, 43 um away).

The setup miss is taken by 22c5906: a net on a failing setup path with
over 400 um of routed wire gets ``sg13g2_buf_8`` beside its driver. Trial
tr24 ran the routed repair of that commit on a copy of R24's routed
database (4 threads), with R24's leaf balancing:

=======  ==================  ===============  ============
Round    Setup (ns)          Failing          Hold (ns)
=======  ==================  ===============  ============
0        -1.127              387              -0.009
1        -0.267              17               -0.038
2        -0.186              14               +0.030
3        -0.302              3                +0.030
4        +0.062              0                +0.030
5        +0.062              0                +0.030
=======  ==================  ===============  ============

Slow corner, functional mode, on the flow's extraction; hold is the slow
corner's. After round 5 no slew or capacitance limit was broken. The clock
pin stage and the sign-off were not run on tr24.

7. Run R25, release 1.5
=======================

Run R25 is ``make signoff`` in a clean checkout of f9387c1 with the locked
limits beside it, started at 15:09 on 8 threads, then ``make release`` in
the same checkout as soon as it had ended. Its routed database (``5_2_route.odb``) is byte for byte R24's, so its
global route figures are R24's.
The routed repair and the clock pin stage gave, round by round, the
figures of trial tr25 (section 6): the routed balancing delayed 286 leaf
nets, 5 of them wide; setup -1.127, -0.422, +0.017, +0.013, +0.094 and
+0.094 ns; 21 flip-flops got a clock pin buffer; the repair after them
ended at +0.090 ns setup and +0.031 ns hold (fast). The respin ECO took
``net29047`` (4 loads) for the status flip-flop's reset, and changes A and
B took 5 and 21 spare cells.

``signoff`` on the base, in ``make signoff``:

.. code-block:: text

   SIGNOFF PASS oneida_rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================================  ==============================================
Figure (base, sign-off)                 R25
======================================  ==============================================
Setup, func, slow                       +0.0899 ns, ``u_detect/u_stat_ram3/rdata[22]``
                                        to ``u_detect/below4``
Hold, fast (func and shift)             +0.0313 ns, ``u_tile_ram2/wdata_q[13]`` to its
                                        SRAM's ``A_DIN[13]``
Recovery, slow / removal, fast          +0.239 / +0.389 ns
Clock pin slew, typical                 139.5 ps (``spare_337_flop``)
Port register skew, ``clk``, slow       0.134 ns, mean 2.316 ns (fast mean 0.999 ns)
Worst SRAM output load                  50.17 fF of 64
IR drop, VDD / VSS                      0.129% / 0.125%
Power, typical, workload                124.0 mW (clock network 30.3 mW)
Cells, buffers and ties aside           55,085
Coverage; mutants                       99.72% lines, 98.89% branches; 100%, control
                                        19 of 20
======================================  ==============================================

``signoff`` on the respin, in ``make signoff``, and the release bars of
``make release`` (20:05 to 20:25):

.. code-block:: text

   SIGNOFF PASS oneida_rfi_respin: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS oneida_rfi: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS oneida_rfi_respin: 31 passed; not applicable: rebuilt, levels, faults

The own checks of ``make signoff``, on sign-off's extraction of each
revision:

==========================  ============================================  ============================================
Check                       Base                                          Respin
==========================  ============================================  ============================================
``clock_tree``              pass: insertion 2.923 / 1.390 ns              pass: insertion 2.931 / 1.396 ns,
                            (``spare_342_flop``), skew 0.578 / 0.320 ns,  skew 0.578 / 0.326 ns, mean 2.315 ns,
                            mean 2.315 / 0.999 ns; macro leads 0.173 to   ``spare_396_flop`` wired in and counted;
                            0.376 ns at slow, 0.049 to 0.140 ns at fast   macro leads as the base's
``spare_reach``             pass: no cell beyond 80 um, 2.92% spares,     pass: 2.89% spares (26 wired in), least 4
                            least 4 clusters at                           clusters at the same register
                            ``u_refill/eff_w_next[0]`` of 16 registers
``no_topmetal2``            pass                                          pass
``scan_shift``              pass, 9 chains, 1,557 cycles                  (base only)
``layer_xor``               pass, 7 base layers and datatypes             (both GDS)
``utilization``             pass, 52.58% against 52%                      (base only)
==========================  ============================================  ============================================

Slow / fast in the clock row. The skew is 22 ps and the insertion 77 ps
inside their limits, the least macro lead 49 ps above 0, the hold 31 ps.
``make -f scripts/checks.mk report-port-slacks`` ran in the checkout while
the respin's sign-off ran, with its logs outside it; its figures are in
the integration notes, section 4. ``make pictures PICTURE_RUN=R25`` ran
there after ``make release``. The hold and clock buffer census of
``make report-power`` was not run on R25.
