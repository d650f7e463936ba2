.. ==========================================================================
.. 28_power.rst  power breakdown of release 1.1 and the clock tree for power
.. ==========================================================================

=====================================================
Run 28: where release 1.1's power goes, and the tree
=====================================================

1. Breakdown of release 1.1
===========================

Release 1.1 (run R9) draws 174.6 mW at typical on the bench's workload
activity, as ``signoff`` gives it: 127.8 mW internal, 46.7 mW switching and
0.02 mW leakage, of which 66.9 mW is in the clock network, 56.8 mW in
sequential cells, 31.3 mW in combinational cells and 19.6 mW in the macros.
``scripts/power_stage.tcl`` classified every instance of R9's final
database, and ``scripts/power_breakdown.py`` summed the power that
sign-off's own instance list (``power/instances.tsv`` of R9's recorded run)
gives each one. The classes are given in the following table.

============  ======  ========  =========  =======  ======  =====
Class         Cells   Internal  Switching  Leakage  Total   Share
============  ======  ========  =========  =======  ======  =====
clock_buffer  3711    41.14     21.26      0.004    62.41   35.7%
flop          10463   52.06     4.70       0.007    56.77   32.5%
macro         16      19.47     0.12       0.003    19.59   11.2%
logic         45280   7.05      10.67      0.006    17.72   10.2%
buffer        12639   1.73      9.12       0.002    10.85   6.2%
clock_load    1138    2.96      0.00       0.000    2.96    1.7%
hold_buffer   4346    2.17      0.58       0.002    2.76    1.6%
clock_gate    214     1.24      0.28       0.000    1.51    0.9%
spare         2616    0.00      0.00       0.000    0.00    0.0%
total                                               174.57
============  ======  ========  =========  =======  ======  =====

Figures are in mW. A clock buffer or clock load is a cell on the network of
``clk`` or ``reg_clk`` below the port, found by walking the network down
from the ports through buffers, inverters and clock gates. A buffer is a
repair or port buffer off that network, and a hold buffer one that repair
named ``hold``.

By unit, with clock network cells counted with the unit of the clock gate
above them, the power divides as in the following table (mW). The clock
trunk is the network above every clock gate.

=============  ============  ==========  ==========  =====  ===========  ======  =====  =====  =====
Unit           clock_buffer  clock_load  clock_gate  flop   hold_buffer  buffer  logic  macro  total
=============  ============  ==========  ==========  =====  ===========  ======  =====  =====  =====
u_fft          13.38         0.16        0.00        37.68  0.39         5.65    14.81  13.36  85.44
(clock trunk)  45.15         2.78        1.51        0.00   0.00         0.00    0.00   0.00   49.44
u_tile         0.16          0.00        0.00        6.43   0.69         0.39    0.43   3.07   11.18
(top)          0.00          0.00        0.00        2.78   1.40         3.61    0.06   0.00   7.86
u_detect       2.01          0.01        0.00        3.96   0.14         0.33    0.42   0.71   7.58
u_ola          0.31          0.00        0.00        2.22   0.07         0.33    0.90   1.17   5.00
u_input        0.20          0.00        0.00        1.93   0.06         0.43    0.84   1.29   4.74
u_refill       1.13          0.00        0.00        1.36   0.00         0.09    0.24   0.00   2.82
u_sched        0.07          0.00        0.00        0.29   0.00         0.01    0.02   0.00   0.39
u_regs         0.00          0.00        0.00        0.13   0.00         0.00    0.00   0.00   0.13
=============  ============  ==========  ==========  =====  ===========  ======  =====  =====  =====

The clock network's cells by the step that made them are given in the
following table. Depth counts the buffers and gates between the port and the
cell.

=================================  =====  =====  ====================================  ==================
Origin                             Cells  mW     Cells                                 Depth
=================================  =====  =====  ====================================  ==================
branch level (tree builder)        1532   26.54  buf_16                                1 to 12, mostly 9 to 11
leaf buffer (tree builder)         956    22.25  buf_16                                5 to 11, 826 at 11
leaf balance (clock_balance.tcl)   787    4.85   buf_2                                 9 to 13
delay chain (tree builder)         165    4.47   buf_16                                0 to 12
root (tree builder)                270    4.25   buf_16                                0 to 11
dummy load (tree builder)          1137   2.96   inv_1 to inv_16, buf_1 to buf_16      5 to 13
clock pin buffer (clock_pins.tcl)  1      0.04   buf_8                                 12
=================================  =====  =====  ====================================  ==================

The tree builder had chosen ``sg13g2_buf_16`` for every cell (``CTS-0050``,
``CTS-0051``: "Root buffer is sg13g2_buf_16", "Sink buffer is
sg13g2_buf_16"). A leaf buffer drives eight flip-flop clock pins of 2.8 fF
on a short net, for which ``sg13g2_buf_16`` gives no faster edge than a
smaller cell but costs about 0.077 pJ a transition of internal energy
against 0.019 pJ for ``sg13g2_buf_4`` (typical Liberty, at 0.1 ns input
slew). Each of the 956 leaves drew 23 uW. The 1,532 branch buffers are at
fanout two of the builder's binary H-trees, one below the root and one below
each clock gate copy.

Flip-flops draw about 5 uW each while clocked, whatever their data does,
and 4,488 of the 10,463 are on no clock gate. Their power by unit and
clocking is given in the following table.

========  ======  ==========  =====  =======
Unit      Clock   Flip-flops  mW     uW each
========  ======  ==========  =====  =======
u_fft     free    2074        19.44  9.37
u_fft     gated   4288        18.25  4.26
u_tile    free    1099        6.28   5.71
(top)     free    441         2.78   6.31
u_detect  gated   657         2.06   3.13
u_detect  free    307         1.90   6.19
u_ola     free    253         1.74   6.88
u_input   free    248         1.70   6.86
u_refill  gated   291         1.26   4.34
u_ola     gated   146         0.48   3.29
others            550         0.51
========  ======  ==========  =====  =======

The 441 free flip-flops at the top are the 436 spare flip-flops, which the
specification puts on existing clock leaves, and the reset synchronizers.
No clock gate stays open through the workload. The 214 gate copies have
5,966 flip-flops below them, open on average for 40% of the cycles; the
most open are the FFT's stage 6 and 7 prefetch gates and the refill's
factor gate, at 89% to 90%, the share of cycles in which the FFT moves.

The macros, with the fraction of the workload's time for which each enable
is high, are given in the following table. Sign-off computes a macro's
internal power from the probability of each ``when`` condition of its
Liberty clock pin, taken from those fractions as if the pins were
independent.

============================  =========  =====  ==========  ================================
Macro                         Cell       mW     pJ a cycle  Enables high (MEN, REN, WEN)
============================  =========  =====  ==========  ================================
u_fft/u_delay_ram128/u_macro  2P_256x32  6.684  49.2        A 0.894, 0, 0.894; B 0.894, 0.894, 0
u_fft/u_delay_ram64/u_macro   2P_256x32  6.676  49.1        A 0.894, 0, 0.894; B 0.894, 0.894, 0
u_input/u_frame_ram/u_macro   1P_256x32  1.289  9.5         0.583, 0.359, 0.224
u_ola/u_ola_ram/u_macro       2P_256x32  1.166  8.6         A 0.359, 0, 0.359; B 0.359, 0.359, 0
u_tile/u_tile_ram0 to 7       1P_256x64  0.383  2.8 each    0.157, 0.135, 0.022 each
u_detect/u_stat_ram0 to 3     1P_256x32  0.176  1.3 each    0.179, 0.090, 0.090 each
============================  =========  =====  ==========  ================================

The workload is 79,898 cycles, 17,920 samples in and out (bench run
``workload``). The FFT delay memories are enabled in 89.4% of its cycles,
about 71,400, and write port A and read port B together in each: the
streaming FFT moves one point a cycle while frames flow, and its idle 10.6%
are the start and end of the run. A memory's enable is raised only for an
access, so no macro is enabled in an idle cycle. Whether a read's data is
used is not recorded by the bench. By the RTL, every tile read feeds the
refill, and each statistics read is written back in the next cycle.

2. Hold buffers of release 1.1
==============================

``scripts/hold_census.tcl`` (``make report-hold-census``) followed each of
R9's 4,346 hold buffers (all ``sg13g2_dlygate4sd3_1``) through any chain of
buffers to the endpoint that it feeds and timed that endpoint on sign-off's
extraction at slow and fast, in each mode. Its classes in the functional
mode are given in the following table. Slacks, arrivals and the library
hold requirement are in ns, capture and launch are the clock arrivals at
the endpoint's and at the startpoint's clock pins, and the last three
columns are means at fast.

=====================  =======  =========  =====  =====  =====  =====  =======  ======  ===========
Endpoint               Buffers  Endpoints  Slow   Slow   Fast   Fast   Capture  Launch  Requirement
                                           mean   min    mean   min
=====================  =======  =========  =====  =====  =====  =====  =======  ======  ===========
SRAM inputs            2038     947        0.682  0.155  0.257  0.037  0.922    0.903   0.353
scan data (``SCD``)    1818     1779       0.919  0.521  0.345  0.145  0.986    0.877   -0.094
flip-flop ``D``        345      331        0.944  0.554  0.349  0.201  0.947    0.879   -0.100
logic ahead of ``D``   145      145        1.124  0.698  0.443  0.269  (none)   0.859   (none)
=====================  =======  =========  =====  =====  =====  =====  =======  ======  ===========

The fast corner binds at every endpoint. The shift mode gives the same
table to one buffer, since the scan data pins are timed in both modes. Of
the SRAM inputs, ``A_DIN`` takes 1,690 buffers and the addresses 317; the
tile macros take 144 to 200 each, and ``u_tile/u_tile_ram2``, whose clock
pin arrives at 1.074 ns at fast against a launch of 0.913 ns, has up to three
buffers in series on its address and data pins. An SRAM input needs 0.35 ns
of hold at fast with the macro clock 0.02 ns after the launching register.
A scan path needs no hold of its own (the requirement is negative), and
its buffers pay for the 0.11 ns by which the capturing flip-flop's clock
arrives after the launching one's on average: the chains are stitched by
location, not by clock arrival.

3. Gains estimated before building
==================================

From these figures the following gains were estimated.

==============================================  ===========  ============================================
Change                                          Estimate     Basis
==============================================  ===========  ============================================
leaf buffers ``sg13g2_buf_4``                   -13 to -16   22.25 mW of leaves, a quarter internal energy,
                                                             and a quarter of their input load on the branch
no dummy loads                                  -3.0         2.96 mW
no leaf balance buffers                         -4.9         4.85 mW, if the tree needs none
branch buffers ``sg13g2_buf_8``                 -5           26.54 mW of branches, half the internal energy
hold margin 0.05 ns                             -0.7         fewer hold buffers at 0.6 uW each
gating the tile wrappers' registers             -4 to -5     1,008 free flip-flops of ``wdata_q`` and
                                                             ``rdata`` load 2% and 13% of cycles
==============================================  ===========  ============================================

4. The tree
===========

Each change was built from R9's placed database (``3_place.odb``) through
the tree stage alone (``do-4_1_cts``, 3 threads), the post-tree repair
included, and its power estimated by ``scripts/power_stage.tcl`` with R9's
workload activity and placement parasitics; on R9's own tree that gives
173.7 mW, and 174.3 mW on its final database with sign-off's extraction,
against sign-off's 174.6 mW. Skew and insertion are those of
``scripts/clock_tree.tcl`` on placement estimates at the slow corner, which
read 0.325 ns on R9's tree, whose first extraction gave 0.707 ns with
the late derate before the routed trim. The trials are given in the following table.

=========  ==============================================  ======  ======  =======  =====  =====  =========
Trial      Tree builder and flow settings                  mW      Clock   Balance  Hold   Skew   Insertion
=========  ==============================================  ======  ======  =======  =====  =====  =========
R9         as released                                     173.74  3712    787      3721   0.325  1.572
leaf8      leaves ``buf_8``                                163.25  3992    1067     3620   0.280  1.568
leaf4      leaves ``buf_4``                                158.63  4454    1517     3885   0.273  1.643
all8       branches and leaves ``buf_8``, root ``buf_16``  158.88  2971    42       3747   0.423  1.585
leaf8nd    leaf8, no dummy loads                           158.88  3886    965      3640   0.295  1.564
c1         leaf4, no dummy loads                           154.55  4263    1330     3810   0.281  1.643
c2         c1, branches ``buf_8``                          154.00  4473    1545     3738   0.387  1.662
c3         all8, no dummy loads                            155.89  2975    44       3756   0.334  1.585
c4         c1, leaf spread 0.5 ns                          152.86  3508    575      3905   0.310  1.641
c5         c1, balance cell ``buf_1``                      153.05  4211    1278     3801   0.280  1.641
g1         c1 and gate_clock.tcl                           151.10  2926    0        3819   0.360  1.574
g3         c2 and gate_clock.tcl                           150.03  2919    1        3813   0.409  1.564
g1h        g1, hold margin 0.05 ns                         150.46  2926    0        2602   0.360  1.574
=========  ==============================================  ======  ======  =======  =====  =====  =========

Clock counts every cell on the clock network, balance buffers included;
Balance is the leaf balance buffers, Hold the hold buffers, and skew and
insertion are in ns. ``-buf_list`` with both sizes changed nothing against
leaf8 (163.25 mW). With ``buf_4`` leaves, leaf balancing delayed 1,233 of
the leaves in c1, at about 5 uW a buffer. The arrivals of c1's flip-flops
before balancing showed why: 263 flip-flops arrived at 3.0 to 3.1 ns, with
every other one at 2.55 to 2.9 ns. All 263 were behind the clock gates of
the inverse delay lines of the FFT's stages 4 (164) and 5 (99), each of
whose copies has a tree of up to five levels of its own hanging on the
macro branch. The balancing therefore delayed nearly every free leaf to
meet a few late gates.

``flow/gate_clock.tcl`` moves the clock input of each gate whose latest
flip-flop arrives after the latest free flip-flop up past its driving
buffer, while the net above keeps within the fanout limit and the gate's
latest flip-flop stays after the mean free flip-flop. In g1 it moved 25
gates by 26 buffers (``u_fft/u_stage5.u_delay_inverse/u_gate.u_gate_copy5``
from 3.098 to 2.729 ns), removed 7 buffers
left without a load, and leaf balancing then found no leaf to delay
("clock_balance: round 1, latest flip-flop 2.827 ns, 0 leaves below 2.377
ns delayed"). g1's skew on estimates is 0.035 ns above R9's, all of it in
the earliest flip-flops (1.214 against 1.247 ns); its latest is R9's to
2 ps. Branches of ``buf_8`` (g3) saved 1.1 mW more for 0.049 ns more skew
and missed setup at global route (section 5), so g1 was taken.

5. Global route
===============

g1, g1h and g3 were carried through global routing and its repair
(``do-5_1_grt``, 6 threads). The results are given in the following
table, power again by ``scripts/power_stage.tcl``.

=====  ======  ===========  ==========  ==============  ======  ========  ==========
Build  mW      Clock cells  Hold cells  Setup (repair)  Hold    Overflow  Area (mm2)
=====  ======  ===========  ==========  ==============  ======  ========  ==========
R9     174.27  3712         4317        +0.116          +0.100  0         2.72
g1     151.84  2926         4655        +0.109          +0.087  0         2.68
g1h    151.09  2926         3309        -0.009          -0.075  0         2.66
g3     (none)  (none)       (none)      -0.046          (none)  0         (none)
=====  ======  ===========  ==========  ==============  ======  ========  ==========

Setup and hold are the worst slacks that the repair after global routing
reports, at its margins. g1's repair started from -0.970 ns (R9: -0.728 ns)
and ended at R9's figure. Its hold repair found 827 endpoints (R9: 591),
and the hold buffers grew from 3,819 after the tree to 4,655 (R9: 3,721 to
4,317), so that g1 has 338 more hold buffers than R9 at this stage. g1h
ended with 1,346 fewer but left ``u_tile/u_tile_ram4/wdata_q[35]`` at -0.075 ns of hold
(``RSZ-0064``, "Unable to repair all hold checks within margin") and setup
at -0.009 ns.

6. The g1 tree on the routed wires
==================================

Run R10 was ``make signoff`` in a clean checkout of 57f5e0c, which builds
g1's tree; its tree and global route databases are byte for byte those of
the trial above. Its routed repair's first extraction gave the following
(``5_4_route_repair.log``; R9's first round beneath).

::

    R10  route_repair round 0 func_slow  setup   -1.220    -64.97 (212)  hold   0.111    0.00 (0)
    R10  route_repair round 0 func_fast  setup    2.705      0.00 (0)  hold  -0.059   -0.89 (22)
    R10  clock_trim: 9960 registers on clk, 1.948 to 3.358 ns, skew 1.410 ns in func_slow
    R9   clock_trim: 9960 registers on clk, 2.026 to 2.733 ns, skew 0.707 ns in func_slow

The 81 registers at 3.0 to 3.4 ns were behind the clock gates of the
refill's stage 3, the scheduler's slot descriptors and detector stages 0
and 3, all below one chain of the tree builder's delay buffers
(``delaybuf_124_clk``, ``delaybuf_125_clk``, ``delaybuf_123_clk``). With
g1's leaf cell the builder had placed that chain across the row of
``u_tile/u_tile_ram1`` twice: ``delaybuf_124_clk`` at y = 1005 um drives
``delaybuf_125_clk`` at y = 831 um, which drives ``delaybuf_123_clk`` at y
= 1005 um again, the row lying at y = 865 to 984 um. The extracted loads of
the three nets were 0.361, 0.413 and 0.327 pF against 0.043, 0.102 and
0.142 pF estimated, and the three stages took 1.11 ns against 0.43 ns.
R9's tree crossed that row once at the same place. The routed trim could
not help, since each of the three nets spans more than its 150 um, and
removing one would have put registers below it before the earliest
register (1.948 ns, behind a gate of the FFT's stage 5 delay lines).
R10 was stopped in its routed repair.

7. Leaves resized in place
==========================

The second build keeps the tree builder's own tree of release 1.1 and
changes its cells after the tree (``flow/clock_leaf_size.tcl``): the dummy
loads go, and every leaf that drives flip-flops alone takes the smallest of
``sg13g2_buf_4`` and ``sg13g2_buf_8`` that delays them by no more than
0.06 ns on estimates at the slow corner. Leaves that drive clock gates or
macros keep ``sg13g2_buf_16``: resizing all 956 leaves (trial l4) slowed
the leaf above the gate copy ``u_fft/u_stage5.u_delay_inverse/u_gate.u_gate_copy5``
from 0.159 to 0.278 ns and its clock gate from 0.284 to 0.332 ns, so that
its 227 flip-flops came last at 3.13 ns and leaf balancing delayed 2,118
leaves. The trials from R9's placed database are given in the following
table, as in section 4.

=====  ================================================  ======  ======  =======  ======  ======  =========
Trial  Leaves                                            mW      Clock   Balance  Hold    Skew    Insertion
=====  ================================================  ======  ======  =======  ======  ======  =========
R9     956 ``buf_16``, dummy loads                       173.74  3712    787      3721    0.325   1.572
l4     956 ``buf_4``, no dummy loads                     (none)  (none)  2118     (none)  (none)  (none)
l4c    892 ``buf_4``, 64 ``buf_16``, no dummy loads      153.37  3480    553      3610    0.327   1.572
=====  ================================================  ======  ======  =======  ======  ======  =========

The power, skew and insertion of l4 were not estimated.

In l4c every leaf that drives flip-flops alone stayed within 0.06 ns with
``sg13g2_buf_4``. Its latest and earliest flip-flops are R9's
(``u_detect/step_m3[2]`` and ``u_input/entry0[16]``), leaf balancing
delayed 553 leaves against R9's 787, and the repair added 3,610 hold
buffers against 3,721.

l4c was carried through global routing and its repair (8 threads). It gave
153.9 mW (R9 174.3 mW at this stage), no overflow, setup +0.104 ns after
the repair (R9 +0.116 ns) and 4,196 hold buffers (R9 4,317). The stage's
report reads a worst setup slack of -0.01 ns (R9 -0.12 ns) and a worst hold
slack of -0.14 ns, on ``u_fft/u_stage3/u_delay_inverse.line[233]`` (R9
-0.01 ns), which is left to the routed repair on the extraction. Run R11
builds the same tree (its ``4_1_cts.odb`` is byte for byte l4c's), and its
global route gave the same repair figures (section 10).

8. Hold margin
==============

``HOLD_SLACK_MARGIN`` is 0.10 ns on top of the 50 ps of hold uncertainty in
the constraints. It covers the clock arrivals, which the extraction moves
from the estimates that the tree and global route repair against: R9's
routed repair found hold at -0.069 ns at fast on its first extraction
("route_repair round 0 func_fast ... hold -0.069 -0.29 (11)") with the
0.10 ns margin in place, and with 0.05 ns (g1h) the repair after global
routing left 0.075 ns unmended. The routed repair itself repairs hold on
the extraction with 0.03 ns. The margin therefore stays.

9. What was not built
=====================

The tile wrappers (``rtl/rfi_sram_1p_256x64.v``) register write data and
address into ``wdata_q`` and ``addr_q`` in every cycle and hold read data
in ``rdata`` by a load enable, all on the free clock: 1,099 flip-flops at
6.28 mW, of which the 512 ``wdata_q`` flip-flops matter in the 2.2% of
cycles with a write and the 496 ``rdata`` flip-flops load in 13%. Clock
gates on ``wen`` and on ``read_done`` would save an estimated 4 to 5 mW. It is
an RTL change and was not made, since the tree met the target at the tree
stage.

The scan chains are still stitched by location, so that 1,818 hold buffers
pay for shift paths whose capturing flip-flop is clocked after the
launching one. The macro clock window is still the fixed 0.22 ns lead on
estimates, not one set from each macro's read slack, and no delay cell
other than ``sg13g2_dlygate4sd3_1`` was tried for the chains of hold
buffers at ``u_tile/u_tile_ram2``. The leaf clusters are not filled to the
fanout limit: of the 956 leaves of l4c's tree, 251 drive one pin, 476 two
to seven and 229 eight.

10. Run R11
===========

Run R11 is ``make signoff`` in a clean checkout of ed7c1de, which builds
l4c's tree, with ``make release`` to follow in the same checkout once it
ends. Its tree database is byte for byte l4c's, and its global route's
repair ended as l4c's (setup +0.104 ns, hold +0.088 ns at the repair's
margins). Its routed repair's extractions gave the following (R9's first
two rounds beneath). R11 was still in its routed repair when this record
was written, and nothing after its third round was read.

::

    R11  route_repair round 0 func_slow  setup   -2.067    -70.57 (183)  hold   0.052    0.00 (0)
    R11  route_repair round 0 func_fast  setup    2.984      0.00 (0)  hold  -0.057   -0.15 (5)
    R11  clock_trim: 9960 registers on clk, 2.013 to 3.079 ns, skew 1.066 ns in func_slow
    R11  clock_trim: 9 buffers removed, skew 0.928 ns by their old delays
    R11  clock_trim: 9960 registers on clk, 2.014 to 2.694 ns, skew 0.681 ns in func_slow
    R11  clock_trim: 0 buffers removed, skew 0.681 ns by their old delays
    R11  route_repair round 2 func_slow  setup   -0.243     -0.48 (6)  hold   0.163    0.00 (0)
    R11  clock_trim: 0 buffers removed, skew 0.684 ns by their old delays
    R11  route_repair round 3 func_slow  setup   -0.053     -0.05 (1)  hold   0.163    0.00 (0)
    R11  clock_trim: 0 buffers removed, skew 0.683 ns by their old delays
    R9   clock_trim: 9960 registers on clk, 2.026 to 2.733 ns, skew 0.707 ns in func_slow
    R9   clock_trim: 9960 registers on clk, 2.026 to 2.559 ns, skew 0.533 ns in func_slow

The latest registers of the first extraction were behind the clock gates
of the refill's stages 2 and 3 and the detector's stages, below R9's own
chain ``delaybuf_123_clk`` and ``delaybuf_124_clk``, which crosses the row
of ``u_tile/u_tile_ram1`` once in both builds. ``delaynet_123_clk`` joins
``delaybuf_123_clk`` (at y = 1005 um in R11, 1009 um in R9) to
``delaybuf_124_clk`` (at y = 839 um in both), across the row at y = 865 to
984 um. R9's router drew it at 0.085 pF (its sign-off extraction, the net
being untouched by its trim), R11's at 0.340 pF. The routes of
the nets that cross a tile row, and with them the skew, therefore change
from one routing to the next, and R9's tree met the skew after its trim
where R11's had not by its third round. The trim stops at 0.681 ns (with the late derate)
because both nets span more than its 150 um: a copy of R11's first round
with ``CLOCK_TRIM_SPAN`` at 600 um removed ``delaybuf_123_clk`` (0.182 ns
off 84 registers) and one at 2,000 um ``delaybuf_124_clk`` (0.292 ns off
84 registers), and both then stopped with an error of the trim ("key
"spare_283_flop" not known in dictionary"): a spare flip-flop below a
removed buffer, which the trim does not time, was looked up among the timed
registers. ``flow/clock_trim.tcl`` now leaves spares out of a buffer's
cone; with the 150 um span no removed buffer had a spare below it. With
that change the two copies ran their first trim to the end, with the
following summaries against R11's own.

===================  ================  ==============================
Trim span            Buffers removed   Skew by the old delays (ns)
===================  ================  ==============================
150 um (R11)         9                 0.928
600 um               6                 0.746
2,000 um             6                 0.665
===================  ================  ==============================

R11's second extraction read 0.681 ns where its trim had reckoned 0.928
ns, since the nets of the removed buffers were routed again. The copies
were stopped after the trim, so their own second extraction was not read.
The trim alone does not take R11's tree to 0.55 ns, and where the router
draws the crossings decides whether a tree meets the skew. What would
make it predictable (a tree whose nets cross the tile rows only in the
channels, or the clock routed and extracted ahead of the data nets) was
not built.

11. R11's late registers and the third build
============================================

R11 stopped in the session of its fourth routed repair round: the repair
after its third extraction ended on a segmentation fault inside
``repair_timing``'s rebuffering (``Rebuffer::rebufferPin`` calling
``GlobalRouter::getPinGridPositions``), and ``make signoff`` failed with it,
so that ``make release`` in the same script failed as well. Its last
extraction (the third round's, on ``route_repair_round2.odb``) was read again
with the slow corner's views and the flow's ``route_repair_slow.spef``, and
the same was done for R9's database of the same round. The latest
registers fall into two groups.

- Behind ``delaybuf_124_clk`` (2.696 ns, u_refill stage 3 and the
  detector's stages). ``delaybuf_124_clk`` stands at y = 839 um, south of
  ``u_tile/u_tile_ram1`` (y = 865 to 984 um), while its driver
  ``delaybuf_123_clk`` and two of its four loads (``clkbuf_leaf_26_clk``
  and ``clkbuf_leaf_13_clk``) stand north of it, so that these two loads
  are reached across the row and back. R9 routed ``delaynet_123_clk``
  through the channel between ``u_tile_ram0`` and ``u_tile_ram1`` (x = 827
  to 1016 um, 0.111 pF at this round), R11 through the one between
  ``u_tile_ram1`` and ``u_ola`` (x = 1004 to 1641 um, 0.241 pF).
- The registers of ``u_tile/u_tile_ram5`` (2.687 ns), north of the rows of
  ``u_tile_ram2`` and ``u_tile_ram5``, clocked by leaves that the branch
  buffers south of those rows drive. R11's ``clknet_8_85__leaf_clk_regs``
  went through the channel at x = 795 to 916 um (1,318 um of Metal5, 0.387
  pF), and its ``sg13g2_buf_4`` leaf ``clkbuf_leaf_256_clk_regs`` got a
  0.475 ns edge and took 0.381 ns. R9 drew the same net up the core's west
  edge (x = 6 to 164 um, 0.201 pF), where its ``sg13g2_buf_16`` leaf got
  0.133 ns and took 0.169 ns. Its neighbour ``clknet_8_87__leaf_clk_regs``
  went the other way round in each build.

Which channel a crossing net takes changes from one routing to the next,
and placement estimates see neither. The third build therefore changes
three things at the tree stage and two in the routed repair:

- ``flow/clock_rows.tcl`` (first in ``post_cts.tcl``) finds each buffer of
  the tree that stands on the other side of an SRAM from its driver. Where
  all its loads are on the driver's side it moves there; where only some
  are, a copy of it beside the driver takes those, so that only the net
  from the driver to the buffer crosses. On R9's tree it copied four
  buffers: ``clkbuf_4_13__f_clk``, ``clkbuf_3_2_0_clk_regs``,
  ``clkbuf_4_15_0_clk_regs`` and ``delaybuf_124_clk`` (2 of its 4 loads).
- ``flow/clock_leaf_size.tcl`` leaves the builder's ``sg13g2_buf_16`` on
  every leaf whose input or own net crosses a row (200 buffers), since the
  edge that it gets there depends on the channel that the router takes
  (0.475 ns at ``clkbuf_leaf_256_clk_regs`` in R11, 0.133 ns in R9).
- The same script now resizes every buffer of the tree that drives
  flip-flops alone, not only the main tree's ``clkbuf_leaf_*``: the last
  level of each clock gate's own tree too, of which R9 had 1,444
  ``sg13g2_buf_16`` at 15.6 mW.
- In the routed repair, ``flow/clock_trim.tcl`` gives a resized leaf its
  ``sg13g2_buf_16`` back when a register below it is late and no delay
  buffer above it can go, and keeps the swap only if the leaf's latest
  register comes in by more than 5 ps without any register falling before
  the earliest. On R11's third extraction it gave back six leaves (0.018
  to 0.193 ns each, ``clkbuf_leaf_256_clk_regs`` 0.089 ns); the skew by the
  old delays stayed 0.683 ns there, since the latest registers are those
  behind ``delaybuf_124_clk``, which the copy above takes out of the row.
- ``flow/route_repair.tcl`` runs a round whose session ends without its
  status once more without rebuffering (``repair_timing -skip_buffering``),
  and should that fail too, ends the stage on the round's input.

The trials from R9's placed database, as in section 4 (8 threads), are
given in the following table.

=====  =================================================  ======  ======  =======  ======  ======  =========
Trial  Tree                                               mW      Clock   Balance  Hold    Skew    Insertion
=====  =================================================  ======  ======  =======  ======  ======  =========
R9     as released                                        173.74  3712    787      3721    0.325   1.572
l4c    second build (R11)                                 153.37  3480    553      3610    0.327   1.572
t3a    l4c, leaves beside a crossing kept (108)           155.02  3479    552      3618    0.327   1.572
t3b    t3a and clock_rows.tcl                             155.37  3593    664      3618    0.321   1.566
t3c    t3b, every buffer that drives flip-flops alone     147.97  3795    865      3648    0.307   1.563
=====  =================================================  ======  ======  =======  ======  ======  =========

In t3c, 1,955 buffers took ``sg13g2_buf_4`` and 13 ``sg13g2_buf_8``, and
200 next to a crossing kept ``sg13g2_buf_16``. The clock gates' own trees
went from 15.61 mW to 7.41 mW, the main tree's leaves from 22.31 mW to
10.46 mW, and the leaf balance buffers (865, against R9's 787) draw 4.97
mW. Its latest flip-flop is R9's (``u_detect/step_m3[2]``), and the
repair added 3,648 hold buffers. The build is f67d270; run R12 is
``make signoff`` and then ``make release`` in a clean checkout of it.

12. Run R12
===========

R12 is ``make signoff`` in a clean checkout of f67d270. Its tree database
is byte for byte t3c's, and so is its global route (t3c's was carried on
with 4 threads, R12's with 8; their detailed routes are byte for byte the
same too). The global route's repair ended at setup +0.101 ns and hold
+0.081 ns at its margins, with no overflow; the stage's report reads -0.18
ns of setup (l4c -0.01 ns) and +0.01 ns of hold. ``scripts/power_stage.tcl``
read 148.4 mW at this stage (l4c 153.9 mW, R9 174.3 mW), with 4,157 hold
buffers. The routed repair gave the following.

::

    R12  route_repair round 0 func_slow  setup   -2.026    -53.94 (170)  hold   0.029    0.00 (0)  slew 38  cap 14
    R12  route_repair round 0 func_fast  setup    2.941      0.00 (0)  hold  -0.011   -0.02 (2)  slew 0  cap 0
    R12  clock_trim: 9960 registers on clk, 2.029 to 2.770 ns, skew 0.741 ns in func_slow
    R12  clock_trim: 6 buffers removed, 0 leaves resized, skew 0.741 ns by their old delays
    R12  route_repair round 1 func_slow  setup   -0.508     -0.68 (3)  hold   0.138    0.00 (0)  slew 0  cap 1
    R12  route_repair round 1 func_fast  setup    2.947      0.00 (0)  hold   0.024    0.00 (0)  slew 0  cap 0
    R12  clock_trim: 9960 registers on clk, 2.031 to 2.566 ns, skew 0.535 ns in func_slow
    R12  route_repair round 2 func_slow  setup   -0.898    -20.11 (55)  hold   0.139    0.00 (0)  slew 0  cap 0
    R12  clock_trim: 9960 registers on clk, 2.030 to 2.565 ns, skew 0.534 ns in func_slow
    R12  route_repair round 2: no improvement, ending on the round before

On the first extraction the latest registers were eight flip-flops of
``u_tile/u_tile_ram1`` at 2.770 ns behind ``clock_balance_70638786``, an
``sg13g2_buf_2`` that the leaf balancing had put in front of the loads of
``clkbuf_leaf_197_clk_regs``. One of those loads is ``spare_411_flop``,
south of the ram1 row while the rest stand north of it, so that the
balance buffer drove a crossing net: 0.255 pF of wire by the channel at x
= 1,635 um, a 0.88 ns edge at the flip-flops and 0.67 ns through the
buffer. The trim could not remove it, since its net spans more than 150 um.
The net was routed again in the first round's incremental routing, through
the channel at x = 833 um (670 um of wire against 1,437 um), and the skew
came to 0.535 ns on the second extraction. Since a balance buffer on a
crossing net depends on which channel the router takes, leaf balancing now
leaves a leaf net that crosses a row as it was (220c7df; on R9's placement
it left 3 nets, 861 balance buffers against t3c's 865, 147.96 mW, the same
skew estimate).

Setup is what ended R12. The second round's repair (31 cells changed, 542
nets routed again) took setup from -0.508 ns on 3 endpoints to -0.898 ns on
55, all on paths from ``u_tile/read_half`` to ``u_refill`` through its
fanout tree. On the round's extraction the worst of them runs through
``fanout43367``, an ``sg13g2_buf_1`` that the round's ``repair_design`` had
added (with ``fanout43365`` behind it; neither is in the round's input),
driving nine loads on 0.288 pF of routed wire
with a 1.81 ns edge (1.335 ns through it). Since the figures were worse,
the stage ended on the first round's database with setup at -0.508 ns, so
that R12 cannot sign off; it was stopped before its sign-off. On its final
database with the flow's extraction ``scripts/power_stage.tcl`` reads 148.5
mW (R9's activity; 4,161 hold buffers, 3,798 cells on the clock network).

Run R13 is ``make signoff`` and then ``make release`` in a clean checkout of
220c7df. A trial of the routed repair on a copy of R12's routed database
(rr12) bars ``sg13g2_buf_1`` and ``sg13g2_buf_2`` from the routed repair's
design and setup repair (``ROUTE_REPAIR_DONT_USE``), so that a buffer that
it adds keeps its net's edge within the limits on more wire than the
estimate shows; R13 does not have that change.

13. Run R13
===========

R13 is ``make signoff`` and then ``make release`` in a clean checkout of
220c7df. Its tree database is byte for byte t4's. Its routed repair gave
the following (``5_4_route_repair.rpt``, the functional mode).

::

    R13  route_repair round 0 func_slow  setup   -1.664    -82.09 (289)  hold   0.019    0.00 (0)  slew 26  cap 15
    R13  route_repair round 0 func_fast  setup    2.937      0.00 (0)  hold  -0.043   -0.06 (3)  slew 0  cap 1
    R13  clock_trim: 9960 registers on clk, 2.040 to 2.673 ns, skew 0.632 ns in func_slow
    R13  clock_trim: 7 buffers removed, 4 leaves resized, skew 0.608 ns by their old delays
    R13  route_repair round 1 func_slow  setup   -1.282    -73.78 (96)  hold   0.143    0.00 (0)
    R13  clock_trim: 9960 registers on clk, 2.037 to 2.669 ns, skew 0.632 ns in func_slow
    R13  clock_trim: 1 buffers removed, 6 leaves resized, skew 0.632 ns by their old delays
    R13  route_repair round 2 func_slow  setup   -0.891    -16.95 (59)  hold   0.143    0.00 (0)
    R13  route_repair round 3 func_slow  setup   -0.088     -0.17 (4)  hold   0.142    0.00 (0)
    R13  route_repair round 4 func_slow  setup    0.052      0.00 (0)  hold   0.142    0.00 (0)  slew 0  cap 0
    R13  route_repair round 4 func_fast  setup    2.943      0.00 (0)  hold   0.031    0.00 (0)  slew 0  cap 0
    R13  clock_trim: 9960 registers on clk, 2.029 to 2.663 ns, skew 0.634 ns in func_slow

Setup closed in the fourth round: the second round's extraction showed the
same path from ``u_tile/read_half`` through ``fanout43367`` (an
``sg13g2_buf_1`` on 0.292 pF with a 1.84 ns edge) that had ended R12, and
since its figures were better than the first round's, the stage went on
and repaired it. The skew did not come down: the trim took out seven
balance and delay buffers and gave ten leaves of the clock gates' trees
their ``sg13g2_buf_16`` back, and then found no buffer to remove above the
latest registers, the read data registers of ``u_tile/u_tile_ram5``
(``rdata[32]`` to ``rdata[37]``, 2.649 ns on the first extraction). Those
registers stand north of the rows of ``u_tile_ram2`` and ``u_tile_ram5``,
and the nets from the branch buffers south of the rows to their leaves
are the crossings of section 11. On the first extraction 10 registers
arrived after 2.605 ns and 100 after 2.485 ns, while 412 registers on 92
leaf nets arrived more than 0.58 ns before the latest: the spread is in a
thin upper tail that no buffer removal reaches.

The trial rr13 runs the routed repair from R13's routed database with two
settings that R13 does not have: ``CLOCK_LEAF_SPREAD_ROUTED`` at 0.58 ns,
which puts one leaf balance buffer in front of each leaf net whose
flip-flops arrive more than 0.58 ns before the latest on the first
extraction, and ``ROUTE_REPAIR_DONT_USE``. On the first extraction it
delayed the 92 leaf nets (``clock_balance: round 1, latest flip-flop 2.673
ns, 92 leaves below 2.093 ns delayed``), after which the trim read 0.579 ns
and removed two more buffers (0.555 ns by their old delays).

On its second extraction rr13 read setup -0.753 ns on 82 endpoints (R13
-1.282 ns on 96) and skew 0.565 ns (``clock_trim: 9960 registers on clk,
2.086 to 2.651 ns``) against R13's 0.632 ns, and its trim removed three
more buffers and gave one leaf back its cell (0.552 ns by their old
delays). The trial rr12 ran the routed repair from R12's routed database
with ``ROUTE_REPAIR_DONT_USE`` alone: its second extraction read setup
-0.611 ns on 44 endpoints against R12's -0.508 ns on 3, and it was stopped
there, so that it shows no gain from that setting by itself. Both settings
are in the flow since 80b4bb7, as in rr13; no clean-checkout build has
them yet.

14. R13's sign-off
==================

R13's ``make signoff`` judged both revisions on its base. The base's
verdict is ``SIGNOFF FAIL oneida_rfi (not signed off): 27 passed; failed:
clocks, electrical``, DRC included (862 KLayout rules). The respin on the
same base missed the same two items (its ``frozen`` item passed, 6 of 6;
its DRC had not ended when this record was written):

- ``electrical``: ``capacitance/func/slow_1p08V_125C``, 1 pin over,
  ``u_detect/u_stat_ram3/u_macro/A_DOUT[27]`` at 64.82 fF (at most 64).
  The routed repair's last round had counted no capacitance miss; on its
  own extraction of that round's database the net reads 0.0648 pF
  (``get_nets`` capacitance at slow, pins included).
- ``clocks``: ``slew/func/typ_1p20V_25C``, 317.7 ps at
  ``spare_381_flop/CLK`` (at most 150), 4 of 10,463 pins over. The clock
  pin stage had found five spare flip-flops over the limit, each across a
  tile row from its leaf's driver (``clknet_8_94__leaf_clk_regs``,
  ``clknet_8_95__leaf_clk_regs``, ``clknet_leaf_554_clk_regs``), and had
  put each one's own buffer beside that driver, so that the buffer drove
  the wire round the row: ``spare_381_flop`` had 178.7 ps before and 317.7
  ps after.

Among the items that passed: ``power`` 148.9 mW on the workload at typical
(R9: 174.6 mW), ``slack`` with setup +0.052 ns at slow and hold +0.031 ns at
fast in the functional mode, ``ir`` 0.164% on both supplies, ``lvs``,
``routing``, ``gatesim`` and ``mutants``. The ``clk`` skew is not an item of
``signoff``; the flow's own figure is the routed repair's 0.634 ns with the
late derate (section 13).

d8d689d answers both misses, and no clean checkout has built it yet. The
clock pin stage now puts the buffer beside the flip-flop wherever a tile
row lies between the flip-flop and its leaf's driver (on R13's routed
database that is the case for all five spares, and not for
``u_tile/u_tile_ram1/wdata_q[14]``, the one other pin checked). The routed repair counts each macro output net over
``ROUTE_REPAIR_MACRO_CAP`` (0.060 pF) at slow as failing and buffers it
beside the pin; on R13's fourth-round extraction it finds two such nets,
``u_detect/u_stat_ram3/dout[27]`` (0.0648 pF) and
``u_tile/u_tile_ram0/dout[26]`` (0.0611 pF).

rr13's third extraction read setup -1.094 ns on 89 endpoints (its second:
-0.753 ns on 82), so that the stage, as it then stood, ended on the
first round's database with setup missed, as R12's had. Since 453ef2f such
a round repairs again and the stage ends after its last round on the best
database that a round timed; a stub session standing in for OpenROAD
checked that order on four sequences of round figures (R12's, rr13's and
R13's, and one with a crashed round), and no build has run it yet.

The clock pin stage of d8d689d was run on a copy of R13's routed-repair
database (trial cp13, 4 threads): it gave the same five spares their own
buffers, each beside the flip-flop, and routed them. On the flow's own
extraction of its result at nominal, with the typical views and the
functional constraints, no flip-flop clock pin is over 150 ps; the five
spares read 20 to 25 ps, and the worst pin is
``u_fft/u_stage4.u_delay_inverse/line[15]`` at 147.3 ps, close to the
limit. Which four pins R13's sign-off found over, beyond the worst
(``spare_381_flop``), was not read, and sign-off was not run on cp13.

The rest of R13's ``make signoff`` (``build/checks``): the respin's
verdict is ``SIGNOFF FAIL oneida_rfi_respin (not signed off): 28 passed;
failed: clocks, electrical``; ``respin_gates`` gave change A 5 and change B
21 spare cells (PASS, at most 30); ``layer_xor`` passed on the 7 base layers
and datatypes; ``spare_reach`` passed (2,180 spare cells, 2.74%, none beyond
80 um); utilization at the floorplan was 52.98%. ``scripts/clock_tree.tcl``
on the final database with sign-off's parasitics and no derate gave the
following, the measure of the release table (R9: 0.511 and 0.278 ns).

::

    corner   min (ns)  mean (ns)   max (ns)      skew
    slow        1.932      2.121      2.483     0.528
    fast        0.842      0.921      1.132     0.279
    clock_tree: PASS insertion at most 3.0 ns, flip-flop skew at most 0.6 ns and macro lead at most 0.4 ns in both corners

The skew therefore meets the 0.6 ns target on R13, and the ``clock_tree``
row left ``signoff/pending``; the 0.634 ns of section 13 is the routed
repair's own view with the late derate, which its trim works to. Two tile
SRAMs still lag the mean register arrival at slow: ``u_tile_ram2`` by
0.053 ns and ``u_tile_ram5`` by 0.007 ns (fast: 0.072 and 0.038 ns), which
the check does not judge. R13's ``make release`` was started by its script
after the failed ``make signoff`` and stopped before it ended.

A session of the routed repair of 453ef2f was run on a copy of R13's
fourth-round database as its last round (trial rt13): it read 2 macro
output nets over 0.060 pF on each slow scene, wrote the status ``last 4
0.0`` and stopped without repairing. Run again as a middle round, it put an
``sg13g2_buf_8`` beside ``u_detect/u_stat_ram3/u_macro`` on ``dout[27]`` and
beside ``u_tile/u_tile_ram0/u_macro`` on ``dout[26]`` (4 cells changed, 551
nets routed again). Timed again as a last round on the result, it read
setup +0.052 ns and hold +0.031 ns as before, but still one macro output
net over 0.060 pF on each slow scene (status ``last 2 0.0``): a third one,
``u_detect/u_stat_ram3/dout[28]`` at 0.0646 pF, among the 551 nets routed
again, while both buffered nets were under the threshold. A following
round would buffer it too; as long as some net is over the threshold,
every round counts it as failing and the stage goes on to its last round.

15. Tile SRAM clock lag
=======================

The specification lets a macro clock pin lead the mean flip-flop arrival of
``clk`` by 0 to 0.4 ns. ``scripts/clock_tree.tcl`` failed a macro clock pin
that led by more than 0.4 ns, or arrived after the latest flip-flop, so that a
pin between the mean and the latest flip-flop passed: R9's two tile SRAMs
(up to 0.079 ns after the mean) and R13's (section 14). Since 0f6e6a9 a macro
clock pin after the mean fails the check. Run on R13's final database with
sign-off's parasitics, the changed check gives:

::

    clock_tree: FAIL u_tile/u_tile_ram2/u_macro/A_CLK lags the mean flip-flop by 0.053 ns in the slow corner;
    u_tile/u_tile_ram2/u_macro/A_CLK lags the mean flip-flop by 0.072 ns in the fast corner;
    u_tile/u_tile_ram5/u_macro/A_CLK lags the mean flip-flop by 0.007 ns in the slow corner;
    u_tile/u_tile_ram5/u_macro/A_CLK lags the mean flip-flop by 0.038 ns in the fast corner

Both SRAMs stand on the west core edge (x = 10 um) and hang on
``delaynet_134_clk``, whose driver ``delaybuf_134_clk`` stands at (614,
1474) um behind a chain of four more single-load delay buffers
(``delaybuf_130_clk`` to ``delaybuf_133_clk``), which the tree builder put
there to balance them. The macro clock stage had placed both 0.15 to 0.18
ns ahead of the mean on placement estimates (R14's tree log: ``u_tile_ram2``
from 2.814 to 2.395 ns against a mean of 2.541 ns); the wire to the core
edge, the leaf resizing and the leaf balancing then took that lead away.

``flow/macro_lag.tcl`` is a step of each routed repair round, ahead of the
clock trim: on the extracted arrivals with the late derate, in the
functional mode at both corners, a macro clock pin with under 0.05 ns of
lead moves up its buffer chain one buffer at a time, each step counted as
that buffer's delay, while its lead stays within 0.30 ns in both corners and
the net above keeps within the fanout limit of 8; a pin that lags the mean
counts as failing in the round's figures. In a session with the routed
repair's timing view, on R13's last-round database
(``route_repair_round3.odb``) and that round's extraction, it gave:

::

    macro_lag: 2 macro clock pins lag the mean flip-flop, least lead -0.075 ns (func_slow/func_fast), 0 pins moved, 0 buffers removed
    macro_lag: u_tile/u_tile_ram2/u_macro/A_CLK up 2 buffers, lead -0.055/-0.075 to 0.204/0.026 ns
    macro_lag: u_tile/u_tile_ram3/u_macro/A_CLK up 1 buffers, lead 0.097/0.008 to 0.244/0.060 ns
    macro_lag: u_tile/u_tile_ram5/u_macro/A_CLK up 2 buffers, lead -0.006/-0.040 to 0.252/0.062 ns
    macro_lag: 0 macro clock pins lag the mean flip-flop, least lead 0.054 ns (func_slow/func_fast), 0 pins moved, 0 buffers removed

Timed again with placement estimates for the changed nets, the leads were
0.270/0.076 ns for ``u_tile_ram2`` and ``u_tile_ram5`` and 0.328/0.123 ns for
``u_tile_ram3`` (slow/fast, late derate). That session neither routed nor
repaired hold; the earlier macro clocks need more hold delay at the three
SRAMs' inputs, which the round's hold repair adds. No routed build has the
step yet.
