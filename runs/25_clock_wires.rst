.. ==========================================================================
.. 25_clock_wires.rst  estimated against extracted clk wires, and the trim
.. ==========================================================================

=============================================================
Run 25: the clk wires, estimated and extracted, and the trim
=============================================================

1. Measurement
==============

``scripts/clock_wires.tcl`` timed R6's final base database (``6_1_fill.odb``)
twice at each corner, without derate: once on the wire model that the tree
stage uses (``setRC.tcl`` of the platform, ``estimate_parasitics
-placement``, clock wires at 2.486 ohm/um and 0.145 fF/um) and once on
sign-off's extraction of the same database (its SPEF of R6's recorded run).
It writes, for each of the 3,929 ``clk`` nets, the wire capacitance, the
arrivals at the driver's input and output and at the loads, the slews, the
pin half perimeter and the routed length on each layer, and the arrival at
every register clock pin. ``scripts/clock_wires.py`` compares the two tables
by kind of net (root, delay-buffer chain, clock gate input, leaf, other
branches). The figures below are the slow corner's unless marked.

The tree's wires sit mostly on Metal2 and Metal3, the branches and chains
with 14 to 24% on Metal5.

=======  =====  ===========  =========================================
Kind     Nets   Routed (um)  Layers
=======  =====  ===========  =========================================
branch   1,606  181,450      Metal2 26%, Metal3 43%, Metal4 17%, Metal5 14%
chain      167   25,086      Metal2 17%, Metal3 38%, Metal4 21%, Metal5 24%
gate        67   10,396      Metal2 21%, Metal3 61%, Metal4 8%, Metal5 9%
leaf     2,086  176,155      Metal2 41%, Metal3 54%, Metal4 4%, Metal5 2%
root         2    1,596      Metal2 45%, Metal3 42%, Metal4 13%
=======  =====  ===========  =========================================

Per micron of routed wire, the model and the extraction agree. The median
net has about the same capacitance, and the wire and driver delays of the
median net differ by a picosecond or two.

========  ==================  ==================  ==================  ===================
Kind      C est. (fF/um)      C extr. (fF/um)     Routed / half per.  Driver delay (ns)
                                                                      est. / extr.
========  ==================  ==================  ==================  ===================
branch    0.146 (0.13-0.23)   0.151 (0.12-0.21)   1.00 (0.64-1.26)    0.137 / 0.134
chain     0.145 (0.13-0.19)   0.161 (0.12-0.21)   1.01 (0.75-1.08)    0.101 / 0.102
gate      0.144 (0.14-0.16)   0.174 (0.14-0.20)   1.03 (0.98-1.13)    0.136 / 0.132
leaf      0.172 (0.16-0.18)   0.173 (0.14-0.21)   1.14 (1.00-1.37)    0.130 / 0.130
========  ==================  ==================  ==================  ===================

Medians, with the 10th and 90th percentiles in parentheses. The extracted
resistance is 2.3 to 4.6 ohm/um at the median (vias included), against the
model's 2.49, and adds no more than a few picoseconds on nets this short.

The sinks still come 0.396 ns earlier on the extraction at the median, and
the shift spreads from -0.519 to -0.031 ns. Two causes account for it.

* The root net ``clk`` (1,596 um from the port to ``clkbuf_0_clk`` and
  ``delaybuf_196_clk``) is routed wide, at 1.0 ohm/um extracted against the
  model's 2.49. Its wire delay drops from 0.491 to 0.292 ns and its slew
  from 0.779 to 0.389 ns, which takes another 0.08 ns off ``clkbuf_0_clk``.
  This reaches every sink alike.
* 28 clock nets are routed at more than twice their half perimeter (over
  300 um). They run round the tile rows, mostly on Metal5, at two to four
  times the length that the model sees. On them the extracted capacitance
  is up to 4.6 times the estimate, the slew up to 0.48 ns, and the
  registers below come up to 0.17 ns later on each.

=================================  ===========  =========  ==========  =============  ===============
Net                                Routed (um)  Half per.  On Metal5   C est. / extr.  Extra delay
                                                                       (pF)            (ns)
=================================  ===========  =========  ==========  =============  ===============
``clknet_8_84__leaf_clk_regs``     1,850        523        71%         0.076 / 0.348  +0.171
``clknet_8_83__leaf_clk_regs``     1,640        409        33%         0.063 / 0.302  +0.153
``clknet_8_87__leaf_clk_regs``     1,959        723        64%         0.105 / 0.366  +0.148
``clknet_leaf_556_clk_regs``       1,092        317        40%         0.056 / 0.221  +0.145
``delaynet_124_clk``               1,866        848        62%         0.124 / 0.316  +0.118
=================================  ===========  =========  ==========  =============  ===============

``delaynet_124_clk`` lies on the path to the latest registers of the
refill and detector gates. There the extra slew makes the next delay
buffer (``delaybuf_122_clk``) 0.355 ns slow against 0.179 ns estimated, and
with the chain of delay buffers that the tree builder put ahead of the
clock gates for balance, those registers come out latest.

================  ==============  ==============  ===================
Flip-flops        Estimate (ns)   Extracted (ns)  Latest, extracted
================  ==============  ==============  ===================
slow, skew        0.470           0.675           ``u_refill/keep_own2``
slow, mean        2.503           2.127
fast, skew        0.298           0.338
fast, mean        1.386           0.932
================  ==============  ==============  ===================

Global routes see the detours, but not their delay. With
``WIRES_GLOBAL_ROUTE`` set, ``scripts/clock_wires.tcl`` routes the database
globally with the flow's layers and capacities and times the clock on the
global routes (``estimate_parasitics -global_routing``). On R6's tree
database and its global-route database the latest register is the right one,
but the spread is overstated.

===============================  ========  =========  ========  =========  =======================
R6 database, slow, no derate     Earliest  Mean (ns)  Latest    Skew (ns)  Latest flip-flop
===============================  ========  =========  ========  =========  =======================
``4_cts``, placement estimate    2.361     2.503      2.834     0.473      ``u_fft`` stage 5 line
``4_cts``, global routes         2.402     2.589      3.346     0.944      ``u_refill/keep_own2``
``5_1_grt``, global routes       2.365     2.569      3.359     0.994      ``u_refill/keep_own2``
``6_1_fill``, extracted          1.929     2.127      2.604     0.675      ``u_refill/keep_own2``
===============================  ========  =========  ========  =========  =======================

Taken from the mean, a register's arrival on the global routes of
``5_1_grt`` differs from its extracted arrival by -0.347 to +0.291 ns
(-0.057 to +0.072 ns between the 10th and 90th percentiles).

So one calibrated clock wire model cannot hold. The model is already right
per micron, and what it misses is the length of the nets that the router
takes round the tile rows, which no figure per micron can give. A wider
root wire in the model would only move every sink together. The clock wire
model of the tree stage is therefore left as it is, and the late registers
are trimmed on the extracted tree instead.

2. Routed trim
==============

``flow/clock_trim.tcl`` runs in each round of the routed repair, ahead of
repair, on that round's extraction at the slow corner. Registers later than
the earliest by more than ``CLOCK_TRIM_SKEW`` (0.55 ns, taken with the late
derate) lose delay buffers (``delaybuf_*``, ``clock_balance_*``) on their
clock path, nearest first. A buffer is removed only if no register below it
then falls before the earliest, no macro clock pin hangs below it, the net
that takes over its loads stays within the fanout limit of 8, and its own
net spans no more than 150 um. Its loads go over to its input net, and the
touched nets are routed again with the round's repair, which then mends
hold on the trimmed tree.

On R6's final database with sign-off's slow extraction (no derate), a trial
run of the script removed ``delaybuf_114_clk`` (0.095 ns, 2 registers) and
``delaybuf_122_clk`` (0.213 ns, 20 registers). Timed again, with estimates
on the two changed nets, the flip-flops spread from 1.929 to 2.465 ns, a
skew of 0.536 ns.

3. Trial on R6's routed base
============================

The routed repair stage with the trim (commit 724c477, three rounds, 8
threads) ran in a copy of R6's build from its ``5_3_fillcell.odb``, which
is the input of the stage in every build of the unchanged earlier stages.
The first round removed the same two buffers as the script on the final
database. The later rounds found every register within the window and
removed none. The stage's own figures (sign-off's view, both modes, 5%
derate, extracted wires) are set against R6's in the following table.

=====  ==========================  ==========================  ===========================
Round  R6, setup slow (ns)         Trial, setup slow (ns)      Trial, skew with derate
=====  ==========================  ==========================  ===========================
0      -1.435 (210 endpoints)      -1.435 (210 endpoints)      0.707 ns, 2 buffers removed
1      -0.794 (98)                 -0.912 (100)                0.533 ns
2      -0.480 (50)                 -1.093 (62)                 0.537 ns
3      +0.055                      +0.042                      0.536 ns
=====  ==========================  ==========================  ===========================

Hold at fast ended at +0.037 ns (R6 +0.038 ns), with no slew or
capacitance miss. The worst path after round 2 ran from
``u_tile/read_half`` to ``u_refill/own_q1[13]`` through a ``sg13g2_buf_1``
that a round's repair had given 0.244 pF of routed wire (1.53 ns slew).
That path is not behind a trimmed buffer. The repairs of a round differ from
R6's once the tree differs, and a round can end worse on some path before
the next one mends it, so ``ROUTE_REPAIR_ROUNDS`` is now 5 (cf116af). The
stage still ends at the first round with nothing left, which was round 3
here.

``scripts/clock_tree.tcl`` on the trial's repaired database, with the
stage's last extraction at slow and fast (scaled as sign-off scales it),
gave the following.

======  ==============  ==============  ==============  =========  ==================
Corner  Earliest (ns)   Mean (ns)       Latest (ns)     Skew (ns)  Macro lead at most
======  ==============  ==============  ==============  =========  ==================
slow    1.929           2.126           2.439           0.510      0.366 ns
fast    0.850           0.932           1.128           0.278      0.150 ns
======  ==============  ==============  ==============  =========  ==================

The latest flip-flop is now a tile write-data register
(``u_tile/u_tile_ram5/wdata_q[7]``), no longer one behind the refill gates.
Two tile SRAM clock pins come after the mean (``u_tile_ram2`` by 0.079 ns,
``u_tile_ram5`` by 0.010 ns), before the latest flip-flop, as in R6. The
clock pin stage, the finish and sign-off were not run on the trial. Run R7
builds the flow from a clean checkout of cf116af, whose stages are the
trial's but for the round limit.

4. Scripts on bad input
=======================

``scripts/clock_wires.tcl`` with ``WIRES_ODB`` unset printed
"clock_wires: FAIL WIRES_ODB is not set" and exited 1, and
``scripts/clock_wires.py`` given a file without the table's header printed
"clock_wires: FAIL ...: no header" and exited 1.
