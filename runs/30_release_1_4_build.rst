.. ==========================================================================
.. 30_release_1_4_build.rst  routed repair fault, clock pin hold, R21
.. ==========================================================================

==========================================================================
Run 30: the routed repair's fault, the clock pin stage and run R21
==========================================================================

1. The fault in the routed repair
=================================

Run R18's routed repair stopped twice in its fourth session on a
segmentation fault in ``grt::GlobalRouter::addDirtyNet``, below
``odb::dbITerm::disconnect`` in a pin swap and below
``odb::dbInst::swapMaster`` in a resize (run record 29, section 5). Trial
x19 ran that session alone on R18's input (``route_repair_round2.odb``)
with the extraction that R18 had written, up to the end of
``repair_timing -setup``, in the following variants:

=======  ====================================================  ============================================
Variant  Before ``repair_timing``                              Result
=======  ====================================================  ============================================
A        as in the flow                                        segmentation fault, first move
B        no ``repair_design``                                  segmentation fault, first move
C        no clock trim                                         segmentation fault, first move
F        ``estimate_parasitics -placement``, SPEF read again   ran through
G        ``grt::clear_route_guides``                           ran through, -0.182 to +0.061 ns (estimates)
=======  ====================================================  ============================================

A third variant, which inserted and removed one buffer first, removed every
buffer of the design through a wrong instance name and is not counted. The
fault therefore lies in the route guides that ``read_db`` brings in, and
not in the moves or in the trim. The routed repair now clears the guides
before it changes the netlist, and so does the clock pin stage before it
inserts its buffers (360903f). Both then route globally again, which makes
new guides for every net. Should a session still fail twice, the round's
input now counts with the figures that it was timed at before the fault,
so that R18 would have ended on its third round's database (-0.182 ns)
and not its second's (-0.404 ns).

2. Capacitance and the clock pin stage
======================================

Sign-off read 300.59 fF on ``u_detect/step_m3[7]`` Q in R18, whose routed
repair had found no pin over its limit. Design repair sizes a net from the
Steiner tree of its pins and not from its routed wire, so it does not see
such a net. Every driver over 95% of its capacitance limit at slow on the
flow's extraction (``ROUTE_REPAIR_CAP_NEAR``) now counts as failing and
gets an ``sg13g2_buf_8`` beside it, unless it is a macro pin or already as
strong. In trial t19 the first round found 23 such nets and the stage gave
13 of them a buffer over its rounds, ``step_m3[7]`` and ``step_m3[6]``
among them.

The clock pin stage gives every flip-flop clock pin over 150 ps at typical
a leaf buffer of its own after the routed repair's last timing. In R18 that
delayed the clock of ``spare_293_flop`` and its shift path from
``spare_385_flop`` missed hold by 0.033 ns at sign-off. The routed repair
now runs a second time on the clock pin stage's database, as
``5_6_clock_pin_repair``, with the tree left as it is and two rounds at
most (360903f). Since a count of failing endpoints from zero let t19's
+0.008 ns through (section 3), setup and hold endpoints under 0.020 ns now
count as failing (``ROUTE_REPAIR_SLACK_TARGET``, 1916c0d), which is the
specification's 0.010 ns and as much again for the difference between the
flow's extraction and sign-off's.

3. Trials t19 and x21
=====================

Trial t19 is ``make signoff`` at 360903f in R18's checkout. The stages up to
the fill cells stood as R17 had built them. Its routed repair timed five
rounds without a fault, repaired after the first four, and ended on the
fifth with nothing failing:

::

    t19  route_repair round 0 func_slow  setup   -1.716   -116.55 (204)  hold   0.038  slew 30  cap 14
    t19  route_repair round 1 func_slow  setup   -0.418     -1.23 (8)    hold   0.078  slew 0   cap 1
    t19  route_repair round 2 func_slow  setup   -0.438     -1.53 (12)   hold   0.078  slew 0   cap 0
    t19  route_repair round 3 func_slow  setup   -0.203     -0.27 (2)    hold   0.078  slew 0   cap 0
    t19  route_repair round 4 func_slow  setup    0.068      0.00 (0)    hold   0.078  slew 0   cap 0
    t19  route_repair round 4 clock_trim: 9960 registers on clk, 2.086 to 2.669 ns, skew 0.582 ns in func_slow

The clock pin stage then gave 27 spare flip-flops a leaf buffer (17 beside
the leaf's driver and 10 beside the flip-flop, up to 319.8 ps before), and
the repair after it timed hold at +0.021 ns at slow and +0.008 ns at fast
on ``spare_385_flop`` to ``spare_293_flop``, which it did not count. The
base sign-off of t19 read the same path at +0.0082 ns at fast and
+0.0213 ns at slow, setup at +0.0678 ns at slow
(``u_fft/u_stage6/u_butterfly.forward`` to
``u_fft/u_delay_ram64/wdata_q[18]``), and no pin over its capacitance
limit (worst ``u_fft/u_delay_ram128/u_macro/B_DOUT[4]``, 58.54 fF of 64).
Its slack and electrical groups failed only on the three rows of
``signoff/pending`` (``nothing fails under the pending row ... remove the
row``), which went in 90d7fa7. Its DRC reads as not run: the klayout job
``extra4`` stopped after 18 minutes on a SIGTERM (``SignalException:
SIGTERM in Executable::execute``) while run R21, the CI and t19's respin
build were running on the machine, and the sender was not found (R16's ``extra4`` ran
20 minutes and passed). The respin's sign-off of t19 gave ``SIGNOFF FAIL
oneida_rfi_respin (not signed off): 28 passed; failed: slack,
electrical``, DRC (2,592 s) among the passed groups, and failed on the
same pending rows alone.

Trial x21 ran the repair after the clock pin stage of 1916c0d on t19's
clock pin database. Its first round counted that hold endpoint, inserted 2
hold buffers and routed 49 nets again, and its second round ended the
stage with nothing failing:

::

    x21  route_repair round 0 func_fast  setup    2.891      0.00 (0)  hold   0.008    0.00 (1)  slew 0  cap 0
    x21  route_repair round 1 func_slow  setup    0.068      0.00 (0)  hold   0.078    0.00 (0)  slew 0  cap 0
    x21  route_repair round 1 func_fast  setup    2.891      0.00 (0)  hold   0.036    0.00 (0)  slew 0  cap 0

Run R19, a clean checkout of 360903f, had read t19's figures up to its
third round when it was stopped, since its commit's pending rows would
have failed its sign-off. Run R20, a clean checkout of 1916c0d, was stopped
in its tree stage for the same reason. Run R21 is ``make signoff`` and then
``make release`` in a clean checkout of 90d7fa7, from 06:12.

4. Run R21
==========

Run R21 is ``make signoff`` in a clean checkout of 90d7fa7 with the locked
limits beside it, from 06:12, then ``make release`` in the same checkout by
the run's script. Its databases up to the fill cells, and its routed
repair's database, are byte for byte those of t19 (and so of R17 up to the
fill cells). Its clock pin stage read as t19's (27 spare flip-flops), and
its repair after that stage read as x21's: 2 hold buffers, 49 nets routed
again, and on its second timing setup +0.068 ns, hold +0.078 ns at slow
and +0.036 ns at fast.

The base's sign-off gave ``SIGNOFF PASS oneida_rfi: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``, with DRC (2,505 s)
and LVS among the passed groups. Its main items:

::

    pass setup/func/slow_1p08V_125C: 0.067796 ns (at least 0), u_fft/u_stage6/u_butterfly.forward$_DFF_PN1_/Q to u_fft/u_delay_ram64/wdata_q[18]$_DFF_PN0_/D
    pass hold/func/slow_1p08V_125C: 0.078415 ns (at least 0), u_fft/u_stage7/u_prefetch_inverse.second[11]$_DFF_PN0_/Q to u_fft/u_delay_ram128/raddr_q[0]$_DFF_PN0_/SCD
    pass hold/func/fast_1p32V_m40C: 0.036116 ns (at least 0), u_fft/u_stage1.u_delay_inverse.line[51]$_DFF_PN0_/Q to u_fft/u_stage1.held_point[20]$_DFF_PN0_/SCD
    pass capacitance/func/slow_1p08V_125C: 0 pins over; worst u_fft/u_delay_ram128/u_macro/B_DOUT[4] 58.54 fF (at most 64)
    pass slew/func/typ_1p20V_25C: 122.11 ps (at most 150), spare_262_flop/CLK; 0 of 10463 pins over
    pass total: 127.6 mW on the run test=workload, mode func, corner typ_1p20V_25C
    pass drop/VDD: 0.15642 % (at most 3), 1.88 mV at clkbuf_leaf_260_clk_regs (1516.78, 1073.03)
    pass cells: 55516 cells (at most 96000), buffers and ties aside; 64000 planned
    pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The respin's sign-off gave ``SIGNOFF PASS oneida_rfi_respin: 30 passed;
not applicable: rebuilt, levels, faults, record``, frozen 6 of 6 and LVS
among them, and ``make signoff`` ended at 09:52 with every own check
passing: ``respin_gates`` (change A on 5 spare cells, change B on 23, at
most 30), ``layer_xor`` clean on the 7 base layers and datatypes,
``clock_tree`` (skew 0.558 ns at slow and 0.256 ns at fast, insertion
2.692 and 1.122 ns, least macro clock lead 0.047 ns at fast on
``u_stat_ram3``), ``scan_shift`` (9 chains, 1,556 cycles), ``spare_reach``
(no cell beyond 80 um), ``no_topmetal2`` and utilization 52.67%. ``make
release`` then started in the same checkout at 09:52.

5. Results against the targets
==============================

The figures of R21 come from its base sign-off, its own checks and the
reports run in its checkout after ``make release`` (``make
report-hold-census``, ``report-macro-slacks``, ``report-power``, logs
outside the checkout). They are set against release 1.3 and the job's
targets in the following table.

=================================  ==============  ==================  ===================  ====
Item                               Target          Release 1.3 (R16)   Release 1.4 (R21)    Met
=================================  ==============  ==================  ===================  ====
power, typical, workload           142 mW          148.9 mW            127.6 mW             yes
hold buffers                       2,700           4,156               2,337                yes
on scan data pins                  300             1,758               296                  yes
setup, slow                        +0.010 ns       +0.012 ns           +0.068 ns            yes
hold, every corner and mode        +0.010 ns       +0.034 ns           +0.036 ns (fast)     yes
least macro clock lead             0.010 ns        0.015 ns            0.047 ns             yes
``clk`` skew, slow / fast          0.6 ns          0.516 / 0.284 ns    0.558 / 0.256 ns     yes
``clk`` insertion, slow / fast     3.0 ns          2.509 / 1.139 ns    2.692 / 1.122 ns     yes
clock pin slew, typical            150 ps          146.3 ps            122.1 ps             yes
spare cells per change             30              5 / 21              5 / 23               yes
``SIGNOFF PASS``, both revisions   yes             yes                 yes                  yes
=================================  ==============  ==================  ===================  ====

The hold buffers by class (functional mode; the shift mode gives the same)
are given in the following table.

============================  =====  =====
Class                         R16    R21
============================  =====  =====
SRAM inputs                   2,061  1,668
scan data pins                1,758  296
flip-flop data pins           273    303
enables                       1      6
logic                         63     64
total                         4,156  2,337
============================  =====  =====

The workload power by class (``make report-power``, mW) is given in the
following table.

============  =========  =========  =========  =========
Class         R16 cells  R16 total  R21 cells  R21 total
============  =========  =========  =========  =========
flop          10463      56.60      10463      50.82
clock_buffer  3885       40.04      3365       28.41
macro         16         19.58      16         17.97
logic         45280      17.68      43332      17.40
buffer        12607      10.80      12317      10.27
clock_gate    214        1.51       265        1.46
hold_buffer   4156       2.70       2337       1.26
total                    148.91                127.59
============  =========  =========  =========  =========

The clock network of R21 by origin (``make report-power``) is given in
the following table.

=======================================  =====  =====  ==============================
Origin                                   Cells  mW     Cells by kind
=======================================  =====  =====  ==============================
branch level (tree builder)              1669   11.46  buf_4:1446 buf_16:135 buf_8:88
leaf buffer (tree builder)               652    7.97   buf_4:534 buf_16:118
delay chain (tree builder)               170    3.52   buf_16:91 buf_8:64 buf_4:15
leaf balance (clock_balance.tcl)         394    2.50   buf_2:394
root (tree builder)                      345    2.19   buf_4:152 buf_8:108 buf_16:85
leaf balance, routed (route_repair.tcl)  108    0.41   buf_2:108
clock pin buffer (clock_pins.tcl)        27     0.36   buf_8:27
=======================================  =====  =====  ==============================

Release 1.3 (R16) had branch levels 1,535 (16.91 mW), leaves 956 (10.45),
leaf balance 860 (4.78), delay chains 167 (4.56), roots 270 (3.02), routed
leaf balance 92 (0.26) and clock pin buffers 5 (0.05). The macro leads, slacks and input hold buffers of R21
read as t19's to within 5 ps (``make report-macro-slacks``), and so as
R18's in run record 29, section 7. The scan order adds 140 mm of scan
wire (run record 29, section 3), and the antenna diodes before detailed
routing are R17's (run record 29, section 4), since R21's databases up to
the fill cells are byte for byte R17's. The stricter antenna deck was run
on R18's GDS and not on R21's.

6. Open
=======

- Not built: the macro clock window from slack (run record 29, section 6)
  and gates on the two-port wrappers.
- ``u_tile/net37626`` stays at 194.6 of 200 on Metal2 after its diode.
- Sign-off's mutant draw still counts ``u_tile.wr_valid`` stuck at 1 and
  ``u_sched.label_read[1]`` inverted as survivors (18 of 20, bar 14); the
  unit testbenches catch both (``make unit``).
- The SIGTERM that stopped t19's DRC job was not traced.
- The locked limits plan 64,000 cells against the requirements' 32,000.
