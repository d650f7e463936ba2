.. ==========================================================================
.. 10_respin_trial.rst  metal-only respin on the routed base of R1
.. ==========================================================================

=================================================
Run 10: metal-only respin trial on the R1 base
=================================================

1. Build
========

The respin was built by ``eco/respin.tcl`` on the routed database of run R1
(``6_final.odb`` of the base at ``1313655``, copied with its SDC, netlist,
GDS and spare map to ``build/respin_try/base``), with 2 threads::

    make respin RESPIN_BASE=build/respin_try/base/6_final.odb \
                RESPIN_MAP=build/respin_try/base/spare_map.csv

The script finds the registers by their RTL names and the spare clusters by
instance name and distance, rewires only spare cells and the D pins of three
existing registers, removes the metal fill, routes the touched nets again
(``global_route -start_incremental``, ``dbWire_destroy``, ``-end_incremental``,
``detailed_route``), fills again with ``flow/fill.json`` and writes
``6_1_fill.odb`` of FLOW_VARIANT ``respin``. ORFS then ran ``do-6_report``
and ``do-gds``. The ECO session took about 26 minutes, 23 of them in detailed
routing, and the report and GDS another 5.

The patched RTL was R1's RTL with both ECO patches (RTL hunks as committed
in ``a9df916``), in a copy made by hand from ``git archive 1313655``, because
``make respin-tree`` copies the current commit, whose RTL has changed since
R1. It was synthesized with R1's settings as FLOW_VARIANT ``respin_synth``.

2. Gates
========

Each change was built from the nearest free clusters. The cells that
``scripts/respin_gates.tcl`` found changed between the two databases are
listed in the following table, by change.

======  ==============================  ========  ===========================================
Change  Clusters (distance, um)         Spares    Function
======  ==============================  ========  ===========================================
A       291 (26), 258 (35)              5         ``ms and not mp`` and ``ms and not mn``, each
                                                  muxed onto bit 7 of the effective weight by
                                                  the other neighbour's mask
B       130 (37)                        4         zero fill, ``valid1 and ms and mp and mn``
B       398 (27)                        4         STATUS bit 3 on the spare flip-flop, set by a
                                                  zero fill, cleared by ``status_read_clear``
B       312 (12), 313 (45), 314 (12)    11        STATUS decode of ``cap_addr`` and ``cap_we``,
                                                  read data bit 3
======  ==============================  ========  ===========================================

Change A uses 5 spare cells and change B 19, against 30 each. The base cells
whose connections changed are ``u_refill.eff_w_prev[7]``,
``u_refill.eff_w_next[7]`` and ``u_regs.rdata_hold[3]`` (D pin only). The
check fails on a bad input, a copy of the respin with 26 more spare inverters
chained on change A nets::

    respin_gates: FAIL change A uses 31 spare cells, over 30

3. Attempts
===========

Five versions of the script were run on the same base. The causes and fixes
are summarized in the following table, and the last version is the committed
one.

=======  ==============================================  =============================================
Attempt  Finding                                         Outcome
=======  ==============================================  =============================================
1        The new status bit took the reset net of        The script takes the least loaded reset net
         ``u_regs.status[2]``, which had eight loads,    of the status registers (``net17972``, six
         and the ninth broke the fanout limit of 8       loads)
         (``place17954/X``)
2        The router routed the 277 clock nets with a     Kept. The tree's cells and sinks are
         non-default rule again as well as the 50        unchanged, clk latency rose by 3 ps, and
         touched nets (420 nets in all)                  every check gives the base's result
3        Rules taken off the untouched nets during       Rejected. Hold at slow fell from -0.073 to
         routing: 52 nets changed shape, but             -0.081 ns, since that clock net's load
         ``eco_b_zero_fill`` took the Metal4 track       changed by 10 fF
         beside ``delaynet_172_clk`` for 144 um
4, 5     As 3, with the trunks' double spacing on the    Rejected. ``u_refill.mask_own`` reached a
         touched nets                                    Metal4 antenna ratio of 205.5 (limit 200),
                                                         and 211.1 when routed again alone
=======  ==============================================  =============================================

The rest of this record is from attempt 2. Run again with the committed
script, it gave the same router iterations, the same gates and the same
figures, and the sign-off run of section 5 was made on its first run.

4. Results
==========

The flow's own figures (final report, its extraction at the slow corner) are
compared in the following table.

=================================  ================  ================
Figure                             R1 base           Respin
=================================  ================  ================
Setup WNS / TNS (ns)               -2.181 / -46.75   -2.181 / -46.62
Hold WNS / TNS (ns)                -0.113 / -1.410   -0.113 / -1.371
Slew / capacitance / fanout        83 / 100 / 14     83 / 100 / 14
violations
Instances / area (um2)             75,521 / 2.665e6  75,521 / 2.665e6
Router violations                  0                 0
Antenna violations                 0                 0
=================================  ================  ================

The new endpoints meet setup and hold with margin, as shown in the following
table (OpenSTA on the respin's extracted wires, both libraries).

===============================  ===============  ===============  ===============
Endpoint (D pin)                 Setup slow (ns)  Hold fast (ns)   Hold slow (ns)
===============================  ===============  ===============  ===============
``u_refill.eff_w_prev[7]``       4.458            0.305            0.824
``u_refill.eff_w_next[7]``       4.208            0.302            0.813
``u_regs.rdata_hold[3]``         3.819            0.122            0.625
``spare_398_flop`` (STATUS 3)    3.826            0.302            0.797
===============================  ===============  ===============  ===============

``scripts/layer_xor.py`` found the base layers equal::

    Activ 1/0               7999697    7999697        0
    GatPoly 5/0             6113799    6113799        0
    Cont 6/0               16166079   16166079        0
    pSD 14/0                1508250    1508250        0
    NWell 31/0              1126072    1126072        0
    layer_xor: PASS 5 base layers and datatypes XOR clean

An XOR of every layer and datatype of the two GDS files (a one-off klayout
script, not kept) found differences only on Metal1 to Metal5 drawing, Via1 to
Via4 and the fill of Metal2 to Metal5. Metal1 fill, TopVia1 and TopMetal1
with its fill are unchanged.

``signoff run signoff/oneida_rfi_respin.toml --only frozen,equiv -D
base=build/respin_try/base``, from the patched copy, passed both checks::

    PASS  equiv   registers: 9985 of 9985 registers' next states proved equal
    PASS  frozen  placement, base_layers, clock_tree, pins, pin_order, outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=420

As a control, equiv against R1's unpatched synthesized netlist failed on
exactly the changed registers::

    fail registers: 3 of 9984 registers' next states differ from the synthesised
         netlist: u_refill.eff_w_next[7], u_refill.eff_w_prev[7], u_regs.rdata_hold[3]
    note: 1 registers of the final netlist have no partner: spare_398_flop

5. Whole sign-off run
=====================

A whole run of the same configuration from the patched copy (``-D
base=build/respin_try/base -j 2``) took 105 minutes and gave SIGNOFF FAIL
with 21 checks passed, among them bench, coverage, mutants, gatesim, equiv,
frozen, structure, crossings, antenna, power and goals (every cells_* figure
0). The failed checks are exactly R1's, for the same causes, as listed in the
following table.

===========  ==============================================================
Check        Respin result, the same as R1
===========  ==============================================================
rtl          777 registers and 2 outputs unmatched (flat synthesis merges)
routing      1 VDD-VSS short on Metal5 at (61.48, 211.84) um
lvs          the same short
slack        setup -2.932 ns at slow (214 endpoints), hold -0.103 ns at fast
clocks       clock slew 454.6 ps against 150 ps at 7 pins
electrical   237 slew and 151 capacitance pins over at slow, port buffers
ir           VSS 3.47% against 3%
drc          776 TV1.b markers on the TopMetal1 straps
record       no row in ``runs/signoff.csv`` for oneida_rfi_respin
===========  ==============================================================

The lock check was not applicable in the copy. The main sign-off figures of
the two revisions are compared in the following table.

===================================  ================  ================
Figure                               R1 base           Respin
===================================  ================  ================
Setup WNS, slow (ns)                 -2.9321           -2.9321
Hold WNS, fast (ns)                  -0.1040           -0.1032
clk latency, slow (ns)               2.5727            2.5754
clk skew (ns)                        0.7139            0.7143
Power, workload (mW)                 152.21            152.24
Wire length (um)                     4,207,985         4,211,057
Vias                                 494,483           494,731
Registers                            10,000            10,001
===================================  ================  ================

6. Open points
==============

The router routes the clock trunks again in every ECO, so the respin's clock
wires are not the base's, although its tree cells, places and sinks are.
Keeping them needs the touched nets routed with the trunks held as fixed
wiring at their rule's spacing, which the router does not offer.

Not done in this run: base-layer fill (the respin GDS has none, like R1's),
the hand-off views of the respin, and a ``signoff/pending`` entry for the
respin's misses, which are the base's. ``make signoff`` does not yet call
``make respin-signoff``.
