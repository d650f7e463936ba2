.. ==========================================================================
.. 15_views.rst  hand-off views of both revisions from run R2
.. ==========================================================================

===================================
Run 15: hand-off views of run R2
===================================

``make views-base`` and ``make -o fill-respin -o fill-base views-respin``
were run in R2's checkout, the second with the fill targets held, since the
respin's phony targets would have built its finished ECO again. Each Liberty
view was written by an ORFS session of its own with one corner loaded
(``CORNERS=slow``, then ``CORNERS=fast``). The following table lists what
each revision's folder in ``build/views`` holds.

==========================================  ===================================================
File                                        Content
==========================================  ===================================================
``oneida_rfi.gds``                          GDS with Activ, GatPoly and metal fill
``oneida_rfi.v``                            final netlist
``oneida_rfi.lef``                          abstract, from the final database
``oneida_rfi_slow.lib``, ``_fast.lib``      timing models at 1.08 V 125 C and 1.32 V -40 C
``*.spef``                                  parasitics of the sign-off run, per corner
``func.sdc``, ``shift.sdc``                 constraints per mode
``spare_map.csv``                           spare clusters and cells
``layer_xor.log``                           base-layer XOR of the respin against the base
==========================================  ===================================================

The clock-tree arcs of the two models differ as they should: the latest
``clk`` insertion in the model is 2.505 ns at slow and 1.249 ns at fast. The
timing models rest on the flow's own extraction of the final database
(``6_final.spef``), not on the sign-off parasitics beside them, and the
SRAMs inside them on the kit's Liberty, so their figures are estimates. The
respin's ``spare_map.csv`` is the map that its final report wrote, which was
not checked against the gates it used. No view was compared against the
layout by a tool.
