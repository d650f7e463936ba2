.. ==========================================================================
.. integration.rst  notes for the chip top level
.. ==========================================================================

=============================
oneida_rfi integration notes
=============================

1. Placement in the processor
=============================

The processor carries two instances of ``oneida_rfi``, one for each
polarization. Each sits between the BAQ decoder, which drives its west edge,
and the range-compression block, which takes its east edge. The register port,
clocks, resets and scan pins are on the south edge. The block is a hard macro
with its own LEF, Liberty views at the slow and fast corners, GDS and netlist,
all built by ``make views``. The views also contain the SDC of both modes, and
``func.sdc`` is the functional mode as sign-off reads it unless
``TIME_TEST_PORTS=1`` is set, which the physical flow sets to time the test
ports as well. The Liberty views are estimates: they rest on the
flow's own extraction of the final layout and on the kit's SRAM views, and the
top level should time the block flat with the SPEF files of the views where a
margin is thin. They are written from the functional constraints without their
driving cells, because the timing model would count an input's driver into its
arcs, and the top level adds its own. On R6's base database, taking
``sg13g2_buf_4`` off the inputs shortens the model's latest ``clk`` insertion
of a rising edge from 2.515 to 2.256 ns at slow and from 1.241 to 1.158 ns at
fast. At fast, every clock-to-output arc is then 46 to 83 ps shorter and every
input hold requirement 37 to 77 ps lower. The arcs assume a sharp edge at each
pin, so a slow clock edge from the top level adds delay that the views do not
show. Each corner's view is written in an OpenROAD session of its own, so the
fast view does not take the slow corner's delays.

2. Pins
=======

The pins are placed by edge as in the following table. Pin order along an edge
follows the bus bit order.

=============  ============================================================
Edge           Pins
=============  ============================================================
west           ``in_data[31:0]``, ``in_valid``, ``in_line``, ``in_tile``,
               ``in_ready``
east           ``out_data[31:0]``, ``out_valid``, ``out_line``, ``out_tile``,
               ``out_ready``
south          ``reg_*``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``,
               ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
               ``scan_out[8:0]``
=============  ============================================================

Signal pins are on Metal2 to Metal5. Nothing of the block is drawn on
TopMetal2, which is left to the top level.

3. Clocks
=========

``clk`` and the sample interfaces on both edges are synchronous with the BAQ
decoder and the range-compression block. The clock tree of the block has an
insertion delay of at most 3.0 ns from the ``clk`` pin to every register and
macro clock pin at every corner, with a skew of at most 0.6 ns over the
flip-flops. The top level balances its own branches to the neighbours against
the measured insertion delay in the following table.

================  ==============  ==============  ===========  ==============
Corner            Earliest (ns)   Mean (ns)       Latest (ns)  Skew (ns)
================  ==============  ==============  ===========  ==============
slow, 1.08 V      2.049           2.315           2.923        0.578
fast, 1.32 V      0.891           0.999           1.390        0.320
================  ==============  ==============  ===========  ==============

These are the figures of run R25 (release 1.5) on sign-off's extracted
wires, measured by ``scripts/clock_tree.tcl``: earliest and skew over the
flip-flops, latest over every sink (a spare flip-flop). The respin reads
the same but for its latest sink (2.931 and 1.396 ns) and its fast skew
(0.326 ns). The port budgets count from the mean arrival of the port
registers, which ``signoff`` measured at 2.316 ns (slow) and 0.999 ns
(fast) in R25, with the port registers within 0.134 ns of that mean.

``reg_clk`` is asynchronous to ``clk``. Every crossing goes through a
two-stage synchronizer, so no relation between the two clocks is assumed at
the top level.

4. Port timing
==============

The port budgets are stated against the mean clock arrival at the block's
registers. The block takes 2.9 ns of the ``clk`` period ahead of its input
registers on ``in_*`` and leaves 3.2 ns after its output registers on
``out_*``. The register port has 20 ns on both sides. Each input is driven by
the equivalent of ``sg13g2_buf_4`` and each output may see 20 fF.

The worst slack that run R25 (release 1.5) measured against these budgets
on its final layout in the functional mode, with sign-off's extracted parasitics of each
corner and propagated clocks (``make -f scripts/checks.mk report-port-slacks``),
is given for each port group in the following table.

======================  ================  ===============  ===============
Ports                   Direction         Setup, slow      Hold, fast
                                          (ns)             (ns)
======================  ================  ===============  ===============
``in_data[31:0]``       input             2.659            0.214
``in_valid``            input             0.514            0.231
``in_line``             input             0.772            0.095
``in_tile``             input             2.620            0.204
``in_ready``            output            3.085            0.284
``out_data[31:0]``      output            3.155            0.151
``out_valid``           output            3.115            0.242
``out_line``            output            3.268            0.188
``out_tile``            output            3.302            0.178
``out_ready``           input             1.261            0.322
``reg_addr[7:0]``       input             18.565           0.296
``reg_wdata[23:0]``     input             18.516           0.288
``reg_req``             input             18.691           0.256
``reg_we``              input             18.596           0.303
``reg_rdata``           output            19.084           0.155
``reg_ack``             output            19.022           0.225
``rst_n``               input             6.933            (no check)
``reg_rst_n``           input             6.948            (no check)
======================  ================  ===============  ===============

The resets are timed against their 7.35 ns bound. ``reg_wdata[31:24]`` has
no load, and the ``reg_rdata`` bits that no register implements are tied
low, so they carry no timing. The test ports are held in the functional mode
and are not timed there.

5. Power
========

The block's supply pins are vertical TopMetal1 straps of VDD and VSS, 2.2 um
wide at a pitch of 75.6 um. The top level is expected to run horizontal
TopMetal2 straps across the block and to connect them to every TopMetal1
strap that they cross. The static IR drop of the block is signed off with the
supply fed only at those crossings, for a TopMetal2 pitch stated with the
measured drop in the following table. The block is signed off at a static drop of
3% of the supply on each rail from these points. The drop of the top level's
own grid adds to it.

======  =================  ==============  =============
Net     Feed points        Drop (%)        Drop (mV)
======  =================  ==============  =============
VDD     408, 150 um pitch  0.13            1.55
VSS     385, 150 um pitch  0.12            1.50
======  =================  ==============  =============

The points are written by ``scripts/feed_points.tcl`` into
``signoff/feed_points.toml``. The figures are ``signoff``'s in run R25
(release 1.5). The block thus uses about 0.13% of the 3% on each rail,
which leaves about 2.87% to the
top level's TopMetal2 grid and its bumps, if the top level holds the whole
path from the bumps to the cells to 3%.

Inside the block, Metal1 rails carry the standard cells and join every
TopMetal1 strap of their net by a stacked via. Over every SRAM, horizontal
Metal5 straps cross its vertical Metal4 supply bars (at least one strap over
each macro's VDD! band and one over its VDDARRAY! band) and join the TopMetal1
straps above. The core has no Metal5 straps of its own.

The block draws nothing on TopMetal2, and its metal fill stops at TopMetal1.
The kit's density rules for TopMetal2 (and the die-level density windows that
span the block's edge) are left to the top level, which owns that layer. The
block's own GDS carries Activ and GatPoly fill from the kit's filler rules and
metal fill on Metal1 to TopMetal1.

6. Resets
=========

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and independent.
Either can be asserted alone or both together, in any order. Each must be held
low for at least 160 ns (4 ``reg_clk`` periods). The block leaves reset
within 3 cycles of its own clock after the release. The configuration
registers are reset by ``rst_n`` only, so they must be rewritten after every
``rst_n`` before traffic restarts. The decoder may keep sending samples, and
the rest of an interrupted line is framed as a short line.

7. Test
=======

Scan has 9 chains: 8 in ``clk`` domain and 1 in ``reg_clk``. Shift runs at
25 MHz on both clocks with ``scan_en`` and ``test_mode`` high. In
``test_mode`` the reset synchronizers are bypassed, so ``rst_n`` and
``reg_rst_n`` control every flip-flop's reset directly. Clock gates are
transparent while ``scan_en`` is high.
