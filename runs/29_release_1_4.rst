.. ==========================================================================
.. 29_release_1_4.rst  hold buffers, scan order, wrappers and antennas
.. ==========================================================================

==========================================================================
Run 29: hold buffers, scan order, tile wrappers and antennas (release 1.4)
==========================================================================

1. Changes
==========

Release 1.3 (run R16) left 4,156 hold buffers, 1,758 of them on scan data
pins and 2,061 on SRAM inputs (``make report-hold-census`` on R16, run after
its release), clocked 1,099 tile wrapper flip-flops on the free
clock, kept the tree builder's ``sg13g2_buf_16`` on its roots, delay chains
and upper branches, and had one macro enable net over the stricter reading
of the antenna rule (run record 28, section 19). Six changes were made,
the last after run R17 (section 5).

==============================  ==================================================  ===============================
Change                          What it does                                        Where
==============================  ==================================================  ===============================
wrapper clock gates             address, write data and read data registers of      ``rtl/rfi_sram_1p_256x64.v``,
                                the single-port wrappers clocked only when they     ``rtl/rfi_sram_1p_256x32.v``
                                load (specification, section 6)
scan order by clock             each chain taken again leaf by leaf, later leaves   ``flow/scan_order.tcl``
                                first, on the built tree
trunk sizing                    roots, delay chains and branches take the           ``flow/clock_trunk_size.tcl``
                                smallest of ``sg13g2_buf_4`` and ``sg13g2_buf_8``
                                that moves no register by over 0.04 ns
leaf fill                       leaves of up to three flip-flops merged into a      ``flow/clock_leaf_fill.tcl``
                                larger sibling within 60 um and 0.05 ns
antenna diodes                  a diode at every macro enable and at every pin      ``flow/antenna_diodes.tcl``
                                within 10% of a ratio limit after global routing
routed trim                     a late register's nearest smaller tree buffer       ``flow/clock_trim.tcl``
                                takes ``sg13g2_buf_16`` back, up a gate's tree
==============================  ==================================================  ===============================

The macro clock window was not set from slack, for the reason given in
section 6.

2. Estimates from release 1.3
=============================

On R16's tree database (``4_1_cts.odb``) the scan chains as stitched had
2,084 shift paths into a flip-flop clocked more than 0.02 ns after the
launching one, against 1,758 scan hold buffers in the end. The order of
``flow/scan_order.tcl``, run alone on that database, gives the following
(scan wire is the Manhattan length between consecutive flip-flops).

=============================  ==========  ==========  =========
Order                          Late links  Scan wire   Added
=============================  ==========  ==========  =========
by location (release 1.3)      2,084       217 mm      (none)
leaves in order, window 1      707         294 mm      +77 mm
window 2                       371         335 mm      +118 mm
window 3                       250         351 mm      +134 mm
window 4                       188         370 mm      +153 mm
=============================  ==========  ==========  =========

Within a leaf the flip-flops first went latest first, which doubled the
scan wire (509 mm at a window of eight); nearest first gives the figures
above. A window of three was taken: about 1,830 fewer late links for
134 mm, 2.3% of the 5.8 m of R16's global route.

``flow/clock_trunk_size.tcl`` first swapped every buffer at once and judged
each on the registers below it. That kept 85 of 686 buffers smaller and
moved registers by up to 0.18 ns, since a smaller cell also changes the
delay of the buffer above it and so moves its siblings. A swap also leaves
the estimates of its nets unset until the next estimate, so that arrivals
read between them were up to 0.85 ns off. The step now judges each buffer
on the registers below its input net, swaps only buffers of separate
branches together and estimates once a round. On R16's tree it took 488 of
686 buffers to a smaller cell in 46 rounds (302 s), no register moving by
more than 0.04 ns.

3. The tree stage
=================

Three trials built the tree stage and global routing from a placed
database, with the commit's flow scripts copied into a working copy. n1
started from R16's placed database, so its netlist is release 1.3's; n2 and
n3 from the placement of the changed RTL, which is byte for byte that of
run R17 below. n1 ran on 4 threads, n2 and n3 on 8. n2 had the scan order
and trunk sizing, and an earlier antenna step; n3 had all five changes as
committed. The figures are given in the following table.

=====  ========  ===========  =======  ==========  =====================  ============  ===============  ========
Build  Power     Clock cells  Balance  Skew        Hold cells at the      Setup at      Hold cells at    Overflow
       (mW)                   buffers  (flow, ns)  tree: SRAM / scan      global route  global route
=====  ========  ===========  =======  ==========  =====================  ============  ===============  ========
R16    148.0     3,791        861      0.578       3,651: 1,820 / 1,458   -0.16 (1)     4,150            0
n1     143.6     3,971        1,041    0.590       2,548                  -0.65 (71)    3,967            0
n2     (none)    (none)       440      0.615       2,172: 1,603 / 245     +0.01 (0)     2,381            0
n3     138.6     3,239        394      0.615       2,185: 1,613 / 246     -0.15 (3)     2,331: 1,623     0
                                                                                        / 281
=====  ========  ===========  =======  ==========  =====================  ============  ===============  ========

Power is ``scripts/power_stage.tcl`` on the tree database with R16's
workload activity and placement parasitics (148.0 mW on R16's own tree
against sign-off's 148.9 mW). The new clock gates of n3 have no activity in
R16's run, so the script clocks everything below them at the free clock's
rate and its figure is high for them; the new wrapper flip-flops have no
activity of their own either. Skew is the trim's figure (all ``clk``
flip-flops, spares aside, slow corner with the late derate). Setup is the
worst slack after the repair at global routing, with the number of failing
endpoints. Hold cells are the delay cells of hold repair, counted by the
endpoint that their chain reaches. The hold repair's own summary at the
tree stage counts fewer (``RSZ-0032``, "Inserted 867 hold buffers" in n3,
where the database holds 2,185 delay cells); the counts here are the
database's.

The clock network of R16 and n3 at the tree stage, by origin (mW, same
estimate):

===============================  ===========  ===========  ================================
Origin                           R16          n3           n3 cells by kind
===============================  ===========  ===========  ================================
branch level (tree builder)      1,535 16.29  1,669 14.11  buf_4:1471 buf_16:110 buf_8:88
leaf buffer (tree builder)       956 10.48    652 7.98     buf_4:534 buf_16:118
leaf balance (clock_balance)     861 4.93     394 2.57     buf_2:394
delay chain (tree builder)       169 4.48     179 3.68     buf_16:97 buf_8:66 buf_4:16
root (tree builder)              270 3.09     345 3.30     buf_4:158 buf_8:108 buf_16:79
===============================  ===========  ===========  ================================

In n3 the trunk step took 432 of 638 open buffers to a smaller cell
(``clock_trunk_size: trunk buffers sg13g2_buf_4 177 sg13g2_buf_8 255
sg13g2_buf_16 206 in 48 rounds, registers moved 0.040 ns at most``) and the
leaf fill merged 109 of 351 small leaves (297 flip-flops). The scan order
left 252 of 2,278 late links for 140 mm more scan wire, yet the global
route's wire is 5.78 m against R16's 5.80 m.

n1 shows what the flow changes do on release 1.3's netlist: 3.9 mW less in
the clock network and 1,103 fewer hold cells at the tree, but setup at
global route fell to -0.65 ns on 71 endpoints, on paths such as
``u_tile/read_half`` to ``u_refill/prev_q1[3]`` that hold repair had given
two delay cells, and its SRAM inputs took more hold cells (2,342 at global
route against 1,950). n1 was not carried further. On the changed netlist
(n2, n3) the tree stage took 2,185 hold cells against R16's 3,651, 1,212
fewer on scan data pins and 207 fewer on SRAM inputs, and global route
ended near R16's figure with no hold failure (R16: 29).

4. Antenna diodes
=================

``flow/antenna_diodes.tcl`` runs at the end of the global route stage,
after the stock repair, which in run R17 found 207 violations and mended
them with 190 jumpers (layer changes) on 138 nets and 193 diodes. The step reads the router's verbose
report of every net (``grt_antennas_before.rpt.gz``, 200 MB uncompressed),
puts a diode on every macro enable and on every pin at which a ratio is at
90% of its limit or more, and writes the router's report of each such net
afterwards (``grt_antennas_after.rpt``). The repair's own ``-ratio_margin
10`` had found no such pin in trial n2, whose report had 37. In R17:

::

    antenna_diodes: 19 macro enables and 24 pins of 22 nets within 10% of a limit take a diode

The 22 nets, with the router's worst ratio against its limit before and
after (cumulative area ratios; "gate" is the via gate area ratio, whose
limit is 20), are given in the following table.

==================================  ==============================================  ==========================  ===========================
Net                                 Pin                                             Before                      After
==================================  ==============================================  ==========================  ===========================
``label_k[0]``                      ``u_detect/k0[0]`` D                            189.6 of 200, Metal4        0.2 of 20, Via1
``label_step_s[1]``                 ``u_detect/step_s0[1]`` D                       192.5 of 200, Metal4        0.2 of 20, Via1
``label_step_s[6]``                 ``u_detect/step_s0[6]`` D                       189.3 of 200, Metal4        3.8 of 200, Metal2
``net30974``                        ``u_tile/u_tile_ram4/wdata_q[30]`` D            186.8 of 200, Metal4        0.2 of 20, Via1
``net30983``                        ``u_tile/u_tile_ram1/wdata_q[27]`` D            187.6 of 200, Metal4        0.3 of 20, Via2
``net31000``                        ``u_tile/u_tile_ram0/wdata_q[20]`` D, and       193.7 of 200, Metal4        0.2 of 20, Via1
                                    ``u_tile_ram2``'s
``net31385``                        ``u_fft/u_stage4.u_delay_forward`` gate GATE    185.7 of 200, Metal3        0.4 of 20, Via2
``net32212``                        ``u_fft/u_twiddle4/u_real/fanout32223`` A       196.2 of 200, Metal4        0.2 of 20, Via1
``net32754``                        ``u_fft/u_twiddle2/u_imag/fanout32765`` A       183.2 of 200, Metal3        95.1 of 200, Metal3
``scan_q_19197``                    ``spare_426_flop`` SCD                          188.0 of 200, Metal2        0.2 of 20, Via1
``scan_q_19297``                    ``spare_425_flop`` SCD                          195.5 of 200, Metal2        0.2 of 20, Via1
``u_detect/stat_addr[6]``           ``u_detect/u_stat_ram0/addr_q[6]`` D            184.3 of 200, Metal4        0.2 of 20, Via1
``u_fft/_0015_``                    ``u_fft/conjugate_point[9]`` D                  187.3 of 200, Metal4        0.2 of 20, Via1
``u_fft/_0068_``                    ``u_fft/u_rotate3.out_point[12]`` D             183.0 of 200, Metal3        0.2 of 20, Via1
``u_fft/_0693_``                    ``u_fft/fanout31405`` A                         196.8 of 200, Metal3        0.2 of 20, Via1
``u_fft/u_delay_ram64/net33052``    ``u_fft/u_delay_ram64/u_macro`` B_ADDR[6]       189.5 of 200, Metal3        17.1 of 200, Metal2
``u_fft/u_stage3/push_inverse``     ``u_fft/u_stage3/u_delay_inverse`` gate GATE    182.0 of 200, Metal4        0.2 of 20, Via1
``u_fft/u_twiddle6/u_imag/a[9]``    ``u_fft/u_twiddle6/u_imag/fanout32139`` A       185.1 of 200, Metal4        0.4 of 20, Via2
``u_input/net35397``                ``u_input/_0782_`` B_N                          186.9 of 200, Metal3        59.1 of 200, Metal3
``u_refill/_0080_``                 ``u_refill/out_re[12]`` D                       186.3 of 200, Metal4        0.2 of 20, Via1
``u_tile/net35390``                 ``u_tile/_4203_`` A and ``rebuffer35401`` A     183.0 of 200, Metal4        0.2 of 20, Via1
``u_tile/net37626``                 ``u_tile/wire37637`` A                          194.5 of 200, Metal2        194.6 of 200, Metal2
==================================  ==============================================  ==========================  ===========================

Twenty-one of the 22 nets come out well clear. The last,
``u_tile/net37626``, stays at 194.6 of 200 on Metal2 after its diode: the
technology LEF gives Metal2 a plain cumulative area limit of 200 that a
diode does not raise (Metal3 and up take the diode's area into a limit of
13,544 and more), so only a change of layer would lower it, and none was
made. The 19 macro enables read 3.1 to 33.9 of 200 on the router's view
before their diodes, since the router takes the macro view's 0.20 um2 gate
area for every SRAM input (R16's ``A_MEN`` of ``u_stat_ram3``: 24.9 by the
router, 215 by the stricter deck).

5. Runs R17 and R18
===================

Run R17 is ``make signoff`` in a clean checkout of 016ba48 (from 23:24).
Its databases up to global routing are byte for byte those of trial n3.
Detailed routing ended with no violation and no antenna violation. Its
routed repair read the following (functional mode; the skew is the trim's,
with the late derate):

::

    R17  route_repair round 0 func_slow  setup   -1.716   -116.55 (204)  hold   0.038  slew 30  cap 14
    R17  route_repair round 0 macro_lag: 3 macro clock pins lag the mean flip-flop, least lead -0.054 ns
    R17  route_repair round 0 clock_trim: 9960 registers on clk, 2.025 to 2.675 ns, skew 0.650 ns in func_slow
    R17  route_repair round 1 func_slow  setup   -0.422     -1.17 (6)    hold   0.066  slew 0  cap 1
    R17  route_repair round 1 clock_trim: 9960 registers on clk, 2.091 to 2.731 ns, skew 0.640 ns in func_slow
    R17  route_repair round 2 func_slow  setup   -0.404     -0.70 (4)    hold   0.074  slew 0  cap 0
    R17  route_repair round 2 clock_trim: 9960 registers on clk, 2.091 to 2.726 ns, skew 0.635 ns in func_slow
    R17  route_repair round 3 func_slow  setup   -0.182     -0.20 (2)    hold   0.074  slew 0  cap 0
    R17  route_repair round 3 clock_trim: 9960 registers on clk, 2.091 to 2.726 ns, skew 0.635 ns in func_slow

The macro lag step moved three pins in its first round, after which no
macro clock pin lagged. The skew stuck at 0.635 ns: from the second round
on, 271 registers, all of them ``wdata_q`` and ``rdata`` of the tile
wrappers behind the new clock gates, had "no delay buffer to lose", and
their leaves had already taken ``sg13g2_buf_16``. On R17's first-round
extraction ``scripts/clock_tree.tcl`` read 0.610 ns at slow (limit 0.6),
the latest being ``u_tile/u_tile_ram1/wdata_q[13]`` at 2.601 ns behind
``u_tile_ram1``'s write gate, whose own tree was two levels of
``sg13g2_buf_4`` that the trunk step had sized on estimates. The trim
could upsize a leaf only. A copy of the trim that takes the nearest
smaller tree buffer up the levels, run alone on that extraction, reached
0.571 ns by the old delays against the stock trim's 0.629 ns, so R17 was
stopped in its fourth round (01:07) and the trim changed (cacbfb2).

Run R18 is ``make signoff`` at cacbfb2 in R17's checkout, from 01:07. Only
``flow/clock_trim.tcl`` differs from 016ba48, and it is read by the routed
repair alone, so the stages before it stood as R17 had built them (their
inputs unchanged) and the routed repair, the later stages and both
sign-offs ran again. Its first two rounds read as R17's; from the second
round the trim took gate tree buffers back to ``sg13g2_buf_16``:

::

    R18  route_repair round 2 clock_trim: 9960 registers on clk, 2.091 to 2.715 ns, skew 0.624 ns in func_slow
    R18  route_repair round 3 func_slow  setup   -0.182     -0.20 (2)    hold   0.074  slew 0  cap 0
    R18  route_repair round 3 clock_trim: 9960 registers on clk, 2.091 to 2.692 ns, skew 0.601 ns in func_slow

The setup path that held on from round 1 runs from
``u_input/valid_line[2]`` (clock at 2.312 ns) to
``u_input/u_scale/sum[12]`` (clock at 2.086 ns, among the earliest
registers) through 28 cells of the input scaler, -0.404 ns on the second
round's extraction, which the repair took to -0.010 ns on its own
estimates in each round.

R18's fourth session (the fourth round's repair) stopped on a segmentation
fault in ``repair_timing`` (``grt::GlobalRouter::addDirtyNet`` below
``rsz::SwapPinsMove::swapPins``), and so did the stage's retry without
rebuffering. The stage then ended as it is written to, on the best database
that a complete round had timed:

::

    route_repair round 3: session ended without a status again (child killed: segmentation violation), the stage ends on the best database
    route_repair: the stage ends on route_repair_round1.odb, failing and negative slack 4 -0.6957261433626627

That is the second round's database, at -0.404 ns of setup on four
endpoints, not the third's (-0.182 ns on two), whose timing was done in the
session that then stopped. A single session of that round, run again on a
copy of the third round's input with pin swapping barred as well
(``-skip_pin_swap``), stopped in the same place below
``rsz::SizeUpMove::doMove`` and ``odb::dbInst::swapMaster``, so the fault
is not in one move. No session of the earlier rounds stopped, and the
cause was not found. The change was not kept. The clock pin stage, the final stage and both
sign-offs ran on the second round's database.

The base's sign-off on R18 (``make signoff``, from 02:13) gave ``SIGNOFF
FAIL oneida_rfi (not signed off): 27 passed; failed: slack, electrical``,
DRC (2,537 s) and LVS among the passed groups. Its failing items:

::

    fail setup/func/slow_1p08V_125C: -0.40435 ns (at least 0), u_input/valid_line[2]$_DFF_PN0_/Q to u_input/u_scale/sum[12]$_DFF_PN0_/D; 4 of 21648 endpoints miss, by 0.6936 ns in all
    fail hold/func/slow_1p08V_125C: -0.03318 ns (at least 0), spare_385_flop/Q to spare_293_flop/SCD; 1 of 21586 endpoints miss, by 0.03318 ns in all
    fail hold/func/fast_1p32V_m40C: -0.012292 ns (at least 0), spare_385_flop/Q to spare_293_flop/SCD; 1 of 21586 endpoints miss, by 0.01229 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_detect/step_m3[7]$_DFF_PN0_/Q 300.6 fF (at most 300)
    pass total: 127.5 mW on the run test=workload, mode func, corner typ_1p20V_25C
    pass slew/func/typ_1p20V_25C: 120.02 ps (at most 150), spare_335_flop/CLK; 0 of 10463 pins over

(hold misses the same path at typical and in the shift mode; the
capacitance pin misses in both modes). The hold miss is a shift path
between two spare flip-flops that the scan order had put next to each other,
272 um apart. The clock pin stage, which runs after the routed repair, gave
27 flip-flops a leaf buffer of their own for clock pin slew (R16: 5), and
the capturing ``spare_293_flop`` is one of them (``clock_pin_1038076``), so
its clock came later after the repair's last timing, which had read hold at
+0.033 ns.

The respin's sign-off gave ``SIGNOFF FAIL oneida_rfi_respin (not signed
off): 28 passed; failed: slack, electrical``, with frozen 6 of 6 and DRC
(2,619 s) among the passed groups and the base's failing items to within
a picosecond and 0.1 fF (setup -0.40436 ns, hold -0.03315 ns, 300.7 fF).
The own checks of ``make signoff`` all passed: ``respin_gates`` (change A
on 5 spare cells, change B on 23, at most 30), ``layer_xor`` clean on the
7 base layers and datatypes, ``clock_tree``, ``scan_shift`` (9 chains,
1,556 cycles), ``spare_reach`` (2,180 spare cells, 2.90% of 75,081
instances, 69.7 um at worst), ``no_topmetal2`` and utilization 52.67%.
``make signoff`` ended at 03:32 with its failing verdicts, and ``make
release``, which ran after it by the run's script, was stopped, since the
release bars cannot pass with items failing.

6. Macro clock windows
======================

The macro clock lead was to be set from each macro's read and write slack.
On R16's final database with sign-off's extraction (``make
report-macro-slacks``), every SRAM's write paths had 3.79 to 5.22 ns of
setup slack and its read paths 0.23 to 1.23 ns, so that a larger lead
would cost no macro its write setup and would gain read setup everywhere.
Slack therefore sets no macro's lead below the window: what binds is the
window of 0 to 0.4 ns on the extracted tree. The flow sets the leads on
placement estimates (0.22 ns at most) and R16's extracted leads came out
0.05 ns under to 0.16 ns over their estimates (``u_input/u_frame_ram``
from 0.221 to 0.379 ns at slow), so the target on estimates cannot rise
without risking the 0.4 ns limit, and at the fast corner, where SRAM input
hold binds, a lead is about 0.45 of its slow value. The window was left at
0.22 ns on estimates. Each macro's lead, slacks and input hold buffers
before and after are given in section 5.

7. Results against the targets
==============================

The figures of R18, from its base sign-off and from the own scripts on its
final database with sign-off's extraction (``make report-power``, ``make
report-hold-census``, ``make report-macro-slacks``, ``make
check-clock-tree``, run in its checkout with their logs outside it), are
set against release 1.3 and the job's targets in the following table.

=================================  ==============  ==================  ===================  ====
Item                               Target          Release 1.3 (R16)   R18                  Met
=================================  ==============  ==================  ===================  ====
power, typical, workload           142 mW          148.9 mW            127.5 mW             yes
hold buffers                       2,700           4,156               2,335                yes
on scan data pins                  300             1,758               294                  yes
setup, slow                        +0.010 ns       +0.012 ns           -0.404 ns            no
hold, every corner                 +0.010 ns       +0.034 ns           -0.033 ns (slow)     no
least macro clock lead             0.010 ns        0.015 ns            0.044 ns             yes
capacitance                        300 fF          under               300.6 fF, one pin    no
``clk`` skew, slow / fast          0.6 ns          0.516 / 0.284 ns    0.594 / 0.282 ns     yes
``clk`` insertion, slow / fast     3.0 ns          2.509 / 1.139 ns    2.728 / 1.145 ns     yes
clock pin slew, typical            150 ps          146.3 ps            120.0 ps             yes
strict antenna deck                no net marked   one net (215)       none                 yes
``SIGNOFF PASS``, both revisions   yes             yes                 no                   no
=================================  ==============  ==================  ===================  ====

The power went where the breakdown of run record 28 put it. By class
(``make report-power``, mW):

============  =========  =========  =========  =========
Class         R16 cells  R16 total  R18 cells  R18 total
============  =========  =========  =========  =========
flop          10463      56.60      10463      50.87
clock_buffer  3885       40.04      3367       28.43
macro         16         19.58      16         17.97
logic         45280      17.68      43332      17.41
buffer        12607      10.80      12284      10.12
clock_gate    214        1.51       265        1.46
hold_buffer   4156       2.70       2335       1.26
total                    148.91                127.52
============  =========  =========  =========  =========

The tile wrappers' 1,099 flip-flops on the free clock (6.28 mW in release
1.1) are now 1,135 gated ones at 1.48 mW, and the statistics wrappers'
with them (``u_detect`` gated flip-flops 945 at 2.41 mW). The tile macros
draw 0.20 mW each against 0.38 mW, since their address and data pins no
longer change while idle. The clock network by origin:

=======================================  =====  =====  ==============================
Origin                                   Cells  mW     Cells by kind
=======================================  =====  =====  ==============================
branch level (tree builder)              1669   11.45  buf_4:1449 buf_16:132 buf_8:88
leaf buffer (tree builder)               652    7.97   buf_4:534 buf_16:118
delay chain (tree builder)               172    3.54   buf_16:91 buf_8:66 buf_4:15
leaf balance (clock_balance.tcl)         394    2.50   buf_2:394
root (tree builder)                      345    2.19   buf_4:154 buf_8:108 buf_16:83
leaf balance, routed (route_repair.tcl)  108    0.41   buf_2:108
clock pin buffer (clock_pins.tcl)        27     0.36   buf_8:27
=======================================  =====  =====  ==============================

against R16's branch levels 1,535 (16.91 mW), leaves 956 (10.45), leaf
balance 860 (4.78), delay chains 167 (4.56), roots 270 (3.02), routed leaf
balance 92 (0.26) and clock pin buffers 5 (0.05).

The hold census of R18 (functional mode) puts 1,668 hold buffers on SRAM
inputs (R16: 2,061), 294 on scan data pins (1,758), 303 on flip-flop data
pins (273), 6 on enables (1) and 64 on logic (63). Each macro's clock lead
(slow / fast, over the mean flip-flop), worst write and read setup slack,
worst input hold slack and input hold buffers, before and after, are given
in the following table (ns).

====================  ====  =============  =============  =============  =============  =============  ===============
Macro                 Port  Lead R16       Lead R18       Write R16/R18  Read R16/R18   Hold R16/R18   Buffers R16/R18
====================  ====  =============  =============  =============  =============  =============  ===============
u_detect/u_stat_ram0  A     0.224 / 0.086  0.300 / 0.109  4.879 / 4.192  1.193 / 1.618  0.057 / 0.090  80 / 57
u_detect/u_stat_ram1  A     0.133 / 0.059  0.246 / 0.088  4.969 / 4.278  1.079 / 1.491  0.194 / 0.094  81 / 70
u_detect/u_stat_ram2  A     0.118 / 0.052  0.302 / 0.096  5.215 / 3.608  0.723 / 1.713  0.078 / 0.167  80 / 64
u_detect/u_stat_ram3  A     0.233 / 0.093  0.222 / 0.044  4.334 / 4.050  0.415 / 1.511  0.206 / 0.083  83 / 71
u_fft/u_delay_ram128  A     0.230 / 0.077  0.365 / 0.135  4.843 / 4.524  (none)         0.189 / 0.266  81 / 97
u_fft/u_delay_ram128  B     0.229 / 0.077  0.356 / 0.146  4.931 / 3.888  0.843 / 1.000  0.237 / 0.410  17 / 18
u_fft/u_delay_ram64   A     0.319 / 0.132  0.373 / 0.149  4.917 / 4.664  (none)         0.164 / 0.291  81 / 94
u_fft/u_delay_ram64   B     0.318 / 0.132  0.373 / 0.148  4.834 / 4.056  0.234 / 0.443  0.252 / 0.316  16 / 19
u_input/u_frame_ram   A     0.379 / 0.155  0.355 / 0.121  4.518 / 3.998  1.086 / 1.591  0.214 / 0.087  80 / 50
u_ola/u_ola_ram       A     0.336 / 0.134  0.211 / 0.081  4.764 / 4.924  (none)         0.227 / 0.217  81 / 99
u_ola/u_ola_ram       B     0.336 / 0.134  0.211 / 0.081  4.733 / 4.732  1.140 / 0.968  0.329 / 0.294  17 / 17
u_tile/u_tile_ram0    A     0.142 / 0.084  0.139 / 0.070  4.547 / 4.314  0.789 / 1.549  0.163 / 0.070  144 / 120
u_tile/u_tile_ram1    A     0.202 / 0.097  0.270 / 0.096  4.760 / 4.117  0.486 / 1.580  0.139 / 0.108  148 / 110
u_tile/u_tile_ram2    A     0.153 / 0.015  0.178 / 0.080  4.258 / 3.941  0.499 / 1.619  0.109 / 0.065  198 / 126
u_tile/u_tile_ram3    A     0.195 / 0.047  0.298 / 0.126  4.080 / 3.998  0.490 / 1.555  0.059 / 0.095  198 / 121
u_tile/u_tile_ram4    A     0.271 / 0.117  0.154 / 0.072  4.568 / 4.212  1.232 / 1.542  0.122 / 0.068  180 / 131
u_tile/u_tile_ram5    A     0.214 / 0.060  0.258 / 0.058  4.717 / 3.983  1.111 / 1.559  0.130 / 0.167  145 / 139
u_tile/u_tile_ram6    A     0.131 / 0.058  0.258 / 0.087  4.658 / 4.309  0.677 / 1.438  0.132 / 0.084  147 / 138
u_tile/u_tile_ram7    A     0.240 / 0.098  0.202 / 0.049  3.793 / 5.235  1.188 / 1.431  0.198 / 0.103  204 / 127
====================  ====  =============  =============  =============  =============  =============  ===============

The read paths of the single-port macros gained 0.2 to 1.1 ns. Their
capture registers now sit behind the read gates, which delays their
clock. The window itself was not changed (section 6).

The stricter copy of the kit's antenna deck (``signoff help closing``,
klayout -b, 13 minutes) marks no net in R18's ``6_final.gds``; on R16's it
had marked ``A_MEN`` of ``u_detect/u_stat_ram3`` under ``Ant.b`` from
Metal3 up.

8. Open
=======

No build of this flow up to R18 signed off. The first three items below
were mended in the flow of run R21, which is release 1.4 (run record 30).
What was open after R18:

- Setup at -0.404 ns on four endpoints of ``u_input/u_scale`` in R18, left
  because the routed repair's fourth session stopped on a segmentation
  fault inside ``repair_timing`` twice, with and without rebuffering (and
  a third time with pin swapping barred as well). The third round's
  database, at -0.182 ns on its own extraction, was not taken since that
  round's session did not end. The capture registers are among the
  earliest of the tree (2.086 ns against a launch at 2.312 ns).
- Hold at -0.033 ns (slow) on one shift path between two spare
  flip-flops, after the clock pin stage gave the capturing one a leaf
  buffer of its own; the clock pin stage runs after the last timing of the
  routed repair.
- One flip-flop output, ``u_detect/step_m3[7]`` Q, at 300.6 fF against
  300 fF.
- ``u_tile/net37626`` stays at 194.6 of 200 on Metal2 by the router after
  its diode (section 4).
- The clock skew on sign-off's extraction (0.594 ns at slow) and the scan
  hold buffers (294 of at most 300) are within their limits by 6 ps and 6
  cells.
- Not built: the macro clock window from slack (section 6), and gates on
  the two-port wrappers, whose macros are enabled in 36% to 89% of the
  cycles.
- The mutant draw of R18 holds a second control survivor beside
  ``u_sched.label_read[1]``: ``u_tile.wr_valid`` stuck at 1 in
  ``wr_valid & ~wr_bin[0]`` (``rtl/rfi_tile.v`` line 46), in the enable of
  the clock gate ``u_tile.u_pack_gate``. Its proof was not decided, and no
  test catches it yet; the mutant check passes at 18 of 20 (bar 14), 30 of
  30 over all modules.
