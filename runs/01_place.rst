.. ==========================================================================
.. 01_place.rst  spare clusters at global placement
.. ==========================================================================

===================================
Run 01: spare clusters at placement
===================================

1. Spare clusters
=================

The spares are built by ``flow/spares.tcl`` right after global placement,
ahead of scan stitching. Each cluster holds a scan flip-flop, a NAND2, a NOR2,
an inverter and a MUX2, with a high and a low tie cell, in two rows of about
19 um. The clusters follow the standard-cell row regions of the floorplan. Each
region gets as few rows of clusters as its height allows, and a site is left
out where its share of the region holds no cell or where larger regions
already reach every cell in it. The grid is drawn 8 um inside the 80 um limit,
and tighter where the share of spare cells needs more clusters than the
distance rule. The gates, the ties and the tie nets are dont_touch, and the
flip-flops are left free for the tree builder.

2. Scan enable of the spare flip-flops
======================================

The first placement tied every spare flip-flop to the scan enable net of the
first scan flip-flop found. The resizer then buffered that spread-out group as
one branch of ``buf_1`` cells, and the spare flip-flops became the worst
setup endpoints of the block::

    spare_340_flop/SCE (sg13g2_sdfrbpq_1)    6.60    8.78   -2.18 (VIOLATED)
      4    0.230    1.441    1.063    3.927 ^ fanout25679/X (sg13g2_buf_1)
      4    0.139    0.880    1.196    5.123 ^ fanout25649/X (sg13g2_buf_1)

Each spare flip-flop now takes the scan enable net of the nearest flip-flop,
so it joins a branch that is already local. The table below gives the worst
slack at a spare scan enable pin, slow corner, after detailed placement.

=====================================  ==========  ==========
Spare scan enable                      Placement   Slack (ns)
=====================================  ==========  ==========
One net for all spares                 A           -2.18
Scan enable of the nearest flip-flop   B           +1.19
Scan enable of the nearest flip-flop   C           +1.19
=====================================  ==========  ==========

3. Result
=========

Placement C (the database that run 02 starts from) holds 391 clusters. The
figures below are measured on its detailed placement by a scratch script,
which takes the centre of the five spare cells as the position of a cluster.

===========================================  ===================
Item                                         Value
===========================================  ===================
Spare cells                                  1,955 (2.91%)
Instances after detailed placement           67,147
Largest distance from a cell to a cluster    75.2 um
Clusters within 80 um of each weight reg.    2 to 3
Setup WNS, slow (ideal clock)                +0.499 ns
===========================================  ===================

The share falls to 2.7% by the end of the flow, since the tree and the
repairs add about 8,000 cells (run 03). The largest distance sits in the
channel west of the first statistics macro, where few cells stood at global
placement, and has only 5 um of margin. Placements A, B and C were made from
different states of the RTL, so their other figures do not compare.
