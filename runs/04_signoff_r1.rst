.. ==========================================================================
.. 04_signoff_r1.rst  first whole sign-off run on the frozen RTL
.. ==========================================================================

===================================
Run R1: sign-off of the routed base
===================================

1. Build
========

Run R1 was built from a clean checkout of the frozen RTL with ``make final``
(flow at ``9df8f36``) and judged with ``signoff run signoff/oneida_rfi.toml``
(configuration at ``1313655``). The flow took 66 minutes on 8 threads. Setup
met at detailed placement and after the tree with repair, global routing had
no overflow, and detailed routing ended with no violation and, after three
rounds of antenna repair, no antenna violation.

2. Findings
===========

``signoff`` passed design, size, bench, coverage, mutants, gatesim, equiv,
structure, crossings, placement, macros, grid, antenna, parasitics, corners,
constrained, sdc, exceptions and power (152.2 mW, typical corner, workload).
The verdict was SIGNOFF FAIL: 20 checks passed, and rtl, routing, ir, drc,
lvs, slack, clocks, electrical and record failed. The kit's DRC ran 862 rules
in 52 minutes and found only the TopVia1 spacing markers below. It failed
these items::

    fail setup/func/slow_1p08V_125C: -2.9321 ns (at least 0),
         u_fft.u_twiddle4/u_real/y_digits[15]$_DFF_PN0_/Q to
         u_fft.u_twiddle4/real_sum_q[17]$_DFF_PN0_/D; 214 of 21419 endpoints miss
    fail slew/func/slow_1p08V_125C: 237 pins over; worst u_fft.u_twiddle2/_707_/B
         4.67 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 151 pins over; worst
         u_detect.valid3$_DFF_PN0_/Q 525.1 fF (at most 300)
    fail shorts: 1 shorts: VDD to VSS on Metal5 at 61.480 211.835 um
    fail drop/VSS: 3.4681 % (at most 3), 41.6 mV at delaybuf_69_clk (1547.76, 661.11)
    fail rule/TV1.b: 776 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at (61.06, 892.42)

The worst setup path shows the cause. A register output and one gate each
drive 0.3 to 0.4 pF, with slews of 2.4 and 3.7 ns, on nets that were short at
global routing (WNS there was -0.78 ns with global-route estimates)::

     3    0.39    2.44    1.92    4.44 ^ u_fft.u_twiddle4/u_real/y_digits[15]$_DFF_PN0_/Q
     2    0.29    3.68    2.76    9.02 ^ u_fft.u_twiddle4/u_real/_4846_/Y (sg13g2_a21oi_1)

Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs along the tile
rows, so a net that must cross a row has no vertical layer there and the
detailed router takes it round the end of the row. The flow repairs only at
global routing, where these nets are still short. The clock nets to the tile
wrappers' input registers take the same detours, which puts the insertion
delay at 3.055 ns and the skew at 0.762 ns at the slow corner
(``scripts/clock_tree.tcl`` on the extracted wires).

3. Next
=======

The fix is a repair on the extracted wires after detailed routing (slew,
capacitance, setup and hold, then incremental routing of the changed nets),
and in the floorplan a vertical channel through each tile row for the nets
that cross it. The Metal5 short and the VSS drop need the power grid to keep
the stacked rail vias off the other net's Metal5 straps and to strap the
narrow channels between tile macros.
