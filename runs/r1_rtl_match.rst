.. ==========================================================================
.. r1_rtl_match.rst  rtl check of run R1 and the duplicate registers
.. ==========================================================================

========================================
Run R1: final netlist against the RTL
========================================

1. Failure
==========

The ``rtl`` check of run R1 compared the flat-synthesized, routed netlist with
the RTL and failed these items::

    fail outputs: 2 of 69 outputs differ from the RTL: reg_rdata[25], reg_rdata[30]
    fail registers: 777 of 10010 registers' next states differ from the RTL:
         u_fft.u_stage6.read_inverse, u_fft.u_stage7.read_inverse,
         u_fft.u_stage7.read_valid, u_tile.sel_own, u_tile.slot1 and 772 more
    note: 61 registers of the RTL have no partner
    note: 18 registers of the final netlist have no partner

``equiv`` passed in the same run, so the routed netlist equals the synthesized
one and the difference arose in synthesis.

2. Cause
========

The RTL held registers that always carry the value of another register. Flat
synthesis merges each such group into one flip-flop, which takes the name of
one member, often in another module. In the R1 netlist the flip-flop
``u_sched.in_flight[1]`` drives the enable of the tile's second alignment
clock gate in place of ``u_tile.valid1``, and ``u_regs.reg_rdata[28]``
drives the port ``reg_rdata[25]``, from which ``reg_rdata[28]`` and
``reg_rdata[30]`` are buffered. Most registers without a partner are merged
members, and the rest are never read. The 777 registers that the check could not pair follow them:
detection stage 0 sits behind a clock gate whose enable reads ``fft_ctx``
(merged with ``u_fft.u_stage7.read_inverse[1]``), and the tile alignment,
refill, overlap-add and FFT prefetch registers sit behind the merged valid and
tag bits.

The duplicates are listed in the following table, with the lines of the R1
RTL (``9543dbe``). Each was removed at commit ``6df95bf``.

==================================================  ===================================  ==============================  ====================================================
Register                                            Always equal to                      Line                            Change
==================================================  ===================================  ==============================  ====================================================
``u_tile.sel_prev``, ``sel_next`` (16 bits)         ``sel_own`` rotated by two macros    ``rfi_tile.v`` 304, 305         Wires from ``sel_own``
``u_sched.in_flight[0]``                            ``u_sched.rd_valid``                 ``rfi_sched.v`` 293, 360        Removed
``u_sched.in_flight[3:1]``                          ``u_tile.valid1`` to ``valid3``      ``rfi_sched.v`` 293,            The tile gives ``reads_pending`` to the scheduler
                                                                                         ``rfi_tile.v`` 233 to 235
``u_regs.rdata_hold[28]``, ``[30]``                 ``u_regs.rdata_hold[25]``            ``rfi_regs.v`` 361              One flip-flop (bit 24) for the ID's upper byte
``u_regs.reg_rdata[28]``, ``[30]``                  ``u_regs.reg_rdata[25]``             ``rfi_regs.v`` 125              The same, in ``reg_clk``
``u_detect.magnitude_i0[0]``, ``magnitude_q0[0]``   ``u_detect.i0[0]``, ``q0[0]``        ``rfi_detect.v`` 124, 125       Bit 0 is taken from ``i0`` and ``q0``
Stages 6 and 7, ``read_valid``, ``read_inverse``    ``stage6_tag``, ``rotate7_tag``,     ``rfi_fft_memory_stage.v``      Returning reads from the downstream tags, and two
                                                    ``stage7_tag``, ``out_ctx``          81, 82                          registers after ``out_ctx`` for stage 7
``imag_index`` bit ``2 * (3 - M)`` of each twiddle  ``real_index``, the same bit         ``rfi_fft_twiddle.v`` 49        Registered once
==================================================  ===================================  ==============================  ====================================================

Three groups repeat a value on purpose and stay. The SRAM wrappers register
the inputs at each macro's pins, the products of each twiddle multiplier
register their own copies of the digits, and the two-port wrappers of the FFT
delay lines register read and write enable apart although both are the push.
All of them lie in modules with ``keep_hierarchy``, so synthesis keeps every
copy, and the check pairs them. Registers that are constant or never read
(``u_input.u_scale.sum[4:0]``, for example) produce no cell and appear only in
the check's notes.

3. Trials
=========

Every trial ran the ``rtl`` check on the synthesized database (``1_synth.odb``)
and not on a layout. The following table gives the results. Hierarchical
synthesis keeps modules above 400 gate equivalents (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 400``).

=================  ==============  ===========  ==========  =====================  ================  ======
RTL synthesized    Synthesis       RTL judged   Flip-flops  Registers              Outputs           Result
=================  ==============  ===========  ==========  =====================  ================  ======
``9543dbe`` (R1)   flat, routed    ``9543dbe``  10,000      777 of 10,010 differ   2 of 69 differ    fail
``9543dbe``        hierarchical    ``9543dbe``  10,044      10,108 of 10,108       69 of 69          pass
``045593c``        flat            ``045593c``  10,039      781 of 10,053 differ   2 of 69 differ    fail
``045593c``        hierarchical    ``6df95bf``  10,083      10,132 of 10,133       69 of 69          pass
``6df95bf``        hierarchical    ``6df95bf``  10,075      10,050 of 10,051       69 of 69          pass
``6df95bf``        flat            ``6df95bf``  10,039      10,050 of 10,051       69 of 69          pass
=================  ==============  ===========  ==========  =====================  ================  ======

Hierarchical synthesis keeps the correspondence even for the RTL before the
change (second row). The netlists already name each flip-flop after its
register, so no renaming step was added to synthesis. The third row repeats
the R1 failure on the flat netlist of the RTL just before the change. The
fourth row judges the hierarchical netlist of that RTL against the changed RTL
and passes, so the change keeps every register's next state and every output.
The last row shows that the changed RTL matches with flat synthesis too. In
the last three rows one register, ``u_detect.cell_mask``, rests on 64 random
runs of 20,000 cycles without a difference, as it did in R1.

Hierarchical synthesis of ``6df95bf`` has eight flip-flops fewer than that of
``045593c``, the copies that sat in different modules. Flat synthesis had
merged them already, and both flat netlists have 10,039. The cell area moved
by +0.17%, which lies within the spread of modules that did not change (up to
1,900 um2 for one twiddle product).

The bench passed on ``6df95bf`` with the figures of ``045593c`` (3.989 cycles
per sample, 653 cycles of line latency, 79,898 cycles), and also with both
ECO patches applied.

4. Not run
==========

The ``rtl`` check has not run on a layout built from either setting, and
neither have gatesim, coverage and mutants on the changed RTL. The pending row
of the check stays until a whole run passes it.
