.. ==========================================================================
.. 23_r5.rst  run R5, clock gates higher in the tree (stopped)
.. ==========================================================================

=================================================
Run R5: clock gates higher in the tree (stopped)
=================================================

1. What was run
===============

Run R5 took R4's placed database (the same bytes as R3's) through the tree
stage and on with the flow of c223d81 and the change in ``runs/23_r5.patch``
(``git apply`` on that commit gives it):

- ``flow/clock_gate_lift.tcl`` after the tree (``CLOCK_GATE_LIFT = 1``), as
  in the trial of run record 21;
- ``flow/clock_leaves.tcl`` moves a flip-flop off a branch net only to a leaf
  within 100 um of it (``CLOCK_LEAF_REACH``), and gives each flip-flop left
  over a ``sg13g2_buf_8`` leaf of its own, beside the branch's driver.

It ran on 8 threads beside R4's sign-off and was stopped in the first round
of the routed repair, once its routed skew was known.

2. Result
=========

===========================================  ==============  ==============
Figure                                       R4              R5
===========================================  ==============  ==============
Flip-flops moved to a leaf / own leaf buffer 134 / 0         82 / 64
Clock gates moved up                         (none)          65
Leaf balancing buffers                       787             0
Hold buffers after the tree                  3,721           3,685
Skew on placement estimates, slow (ns)       0.473           0.339
Setup at global routing (ns)                 -0.12           -0.00
Skew on the routed wires, slow (ns)          0.673           0.855
Earliest / latest flip-flop, routed (ns)     1.929 / 2.602   1.781 / 2.637
Setup, routed, before repair (ns)            -1.435 (210)    -2.189 (177)
Slew / capacitance pins, before repair       42 / 16         50 / 19
===========================================  ==============  ==============

The routed skew was measured by ``scripts/clock_tree.tcl`` on the detailed
routed database with the flow's extraction scaled as sign-off scales it
(record 21); setup and the pin counts are the routed repair's first figures.

3. Reading
==========

On placement estimates the lifted gates bring their registers to the median
and the leaf balancing has nothing left to do. On the routed wires the free
leaves again come about 0.37 ns earlier than estimated (mean 2.057 ns against
2.429 ns), while the registers behind the refill gates still arrive at
2.64 ns: without the balancing buffers the early side is no longer held back,
and the skew grows from 0.673 to 0.855 ns. Setup before the routed repair was
0.75 ns worse. The remedy for the skew therefore lies in the clock wire model
on which the tree is built and balanced (estimates that match the routed
clock wires), not in moving the gates on the estimates. R5 is not part of a
release, and its change is not in the flow.
