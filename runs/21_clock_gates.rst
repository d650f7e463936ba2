.. ==========================================================================
.. 21_clock_gates.rst  where the skew comes from, and clock gates higher up
.. ==========================================================================

=====================================================
Run 21: the skew behind the clock gates, and a remedy
=====================================================

1. What was read
================

``scripts/clock_tree.tcl`` measured the ``clk`` arrivals of run R3 on its
tree database (placement estimates) and on its detailed-routed database with
an extraction of the flow's rules, scaled as sign-off scales them (1.12 at
slow, 0.88 at fast). The same was done for run R4, whose tree differs only in
the flip-flops moved off the branch nets (``flow/clock_leaves.tcl``).

=====================  =========  =========  =========  ========  ==========================
Database (slow)        Earliest   Mean       Latest     Skew      Latest flip-flop
=====================  =========  =========  =========  ========  ==========================
R3, tree, estimates    2.232      2.446      2.658      0.426     u_refill/keep_own2
R3, routed             1.788      2.072      2.857      1.069     u_refill/keep_own2
R3, final (sign-off)   1.791      2.075      2.854      1.063     u_refill/keep_own2
R4, tree, estimates    2.361      2.503      2.834      0.473     u_fft stage 5 delay line
R4, routed             1.929      2.124      2.602      0.673     u_refill/keep_own2
R4, final (sign-off)   1.929      2.128      2.604      0.675     u_refill/keep_own2
=====================  =========  =========  =========  ========  ==========================

On the routed wires the bulk of the tree comes 0.37 ns earlier than on the
placement estimates, while the registers behind the refill and detector clock
gates come later. The clock path of ``u_refill/keep_own2`` in R3's final
database (slow corner, sign-off's SPEF) shows why: below the leaf buffer
``clkbuf_leaf_13_clk`` (2.32 ns) the tree builder had put four of its own
delay buffers (``delaybuf_111`` to ``114``, 0.095 ns each) ahead of the clock
gate ``u_refill/u_stage2_gate.u_gate_copy1``, whose clock pin it treats as a
sink to be balanced against the free leaves, and three more higher up
(``delaybuf_122`` to ``124``, with 0.32 to 0.34 ns of slew). Those buffers
keep their delay on the routed wires, the wires they were to match do not.
In R3's final database the clock pins of the gates whose registers arrived
after 2.4 ns were reached at 2.0 to 2.85 ns, against a mean flip-flop
arrival of 2.075 ns.

2. What was tried
=================

``flow/clock_gate_lift.tcl`` runs after the tree, on placement estimates. It
takes the median arrival of the ``clk`` flip-flops and, for each clock gate
whose latest register arrives more than 0.1 ns after it, moves the gate's
clock pin up the tree, one net at a time (at most four, and only to a net
with room under the fanout limit), until the net above arrives early enough.
Its registers then no longer wait for the delay buffers below.

It ran in the tree stage of a copy of the flow (commit c223d81 with the
script added) on R3's placed database, which R4 reproduced byte for byte,
on 4 threads, and on to global routing.

=======================================  ==============  ================
Figure (slow, placement estimates)       R4 tree         Trial
=======================================  ==============  ================
Clock gates moved up                     (none)          65
Leaf balancing buffers                   787             2
Earliest / latest flip-flop (ns)         2.361 / 2.834   2.238 / 2.577
Skew, ``scripts/clock_tree.tcl`` (ns)    0.473           0.339
Setup at global routing (ns)             -0.12           -0.01
=======================================  ==============  ================

The detailed route of the trial was stopped unfinished to free the cores for
run R5, which builds the same change from the tree stage to sign-off
(record 23). The trial's figures are estimates; the routed figures of the
change are those of R5.
