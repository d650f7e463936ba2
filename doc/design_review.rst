.. ==========================================================================
.. design_review.rst  faults found in the plan and how each is covered
.. ==========================================================================

=============
Design review
=============

1. Scope
========

The architecture was read against the requirements by readers who had no part
in it. Each fault below was shown with a concrete failing case. The
specification (``plan.rst``) carries every fix. The last column names the test
or run that must show the fault absent. A run name refers to a testbench run
(``+test=NAME``) or to a flow stage.

2. First round
==============

The following table lists the faults of the first reading.

=====  ========  =============================================  ==============================================  ==========================================
Id     Severity  Failing case                                   Fix                                             Covered by
=====  ========  =============================================  ==============================================  ==========================================
DR1    serious   At F = 2 the inverse of line n reads bin 128   F limited to 3 or 4. An inverse point is fed    Latency bound asserted on every line of
                 of line n + 1 before it is written and gets    only when its three bins are written (5.3).     every run, cases at F = 3 and 4, lines
                 a stale line.                                                                                  back to back (``workload``, ``narrow``)
DR2    serious   ``out_ready`` low for 2,000 cycles: inverse    Contexts pause on any point. The inverse is     ``backpressure``: long random stalls,
                 results overrun the overlap-add memory.        fed only while the overlap-add has room.        every sample compared, no loss
DR3    serious   A gap in ``in_valid`` right after a forward    A forward point is fed only once its framing    ``gaps``: random gaps, also right after a
                 frame starts lets it read a sample two hops    word is written.                                frame can start
                 old.
DR4    serious   TILE_LEN or WEIGHTS written during line n + 1  Configuration latched into a per-line           ``config`` and ``tiles``: writes between
                 change line n's refill and length.             descriptor. TILE_LEN only at a tile start.      lines, model applies the same rule
DR5    serious   Vertical Metal5 straps cross no SRAM supply    Horizontal Metal5 straps over each macro's      Floorplan check in CI, sign-off grid and
                 bar, so macro supplies stay open.              VDD! and VDDARRAY! bands, TopMetal1 vertical.   ir checks
DR6    moderate  A tile macro is written and read in one        Every single-port macro reads on one phase      Assertion in the SRAM wrappers, active in
                 cycle at F = 2.                                and writes on the other.                        every run
DR7    moderate  Flip-flop and chain counts did not add up.     Counts re-estimated, corrected after the        First synthesis record in runs/
                                                                first synthesis.
DR8    moderate  The north band did not fit at 128 bins.        FFT macros alone in the north band, core at     Floorplan script fails on overlap or halo
                                                                least 2,100 um wide.                            violation, CI floorplan check
DR9    moderate  A cell at the far edge of a street lies 87 um  Spare clusters placed from the actual rows,     Spare reach script on the placed and final
                 from the nearest spare cluster.                one row centred in each street.                 layouts
=====  ========  =============================================  ==============================================  ==========================================

3. Second round
===============

A second reading of the plan found the faults in the following table. The fixes
are in the specification and in the RTL's schedule.

=====  ========  =============================================  ==============================================  ==========================================
Id     Severity  Failing case                                   Fix                                             Covered by
=====  ========  =============================================  ==============================================  ==========================================
DR10   serious   After a tile's last line the input stops. The  Each line ends with one flush frame of 256     Every run ends its input and waits for the
                 engine's last frames wait for later points     zero points in each context (5.1).              last output sample of the case
                 that never come, and the tile never leaves.
DR11   serious   An input gap stops the forward context at      The inverse release counts written tile        ``gaps``
                 point 63 of a line's last frame. A timed       words, not cycles (5.3).
                 inverse start reads bin 128 of an old line.
DR12   serious   A tile edge between F = 3 and F = 4 makes      A neighbour outside the tile counts as         ``burst`` (edges at first and last lines),
                 refill read a frame that the neighbour line    masked. The last line of a tile starts its     ``tiles``
                 never had.                                     inverse after its own last sample.
DR13   moderate  A reset in mid-line, or a short line, shifts   Short lines are padded, long lines cut, and     ``errors``, ``reset_clk`` with case
                 the framing of every later line.               framing restarts at the next line (3.2).       ``resume``
=====  ========  =============================================  ==============================================  ==========================================

4. Third round
==============

A reading of the statistics rule against clean noise found the fault in the
following table. The fix is in the specification (4.5), the reference model and
the detect stage of the RTL.

=====  ========  =============================================  ==============================================  ==========================================
Id     Severity  Failing case                                   Fix                                             Covered by
=====  ========  =============================================  ==============================================  ==========================================
DR14   serious   Clean noise from an epoch start, reset values  The spread starts at 4096, the median steps     Case ``warmup`` and run ``warmup``: 24
                 with masking on. The spread starts at 0 and    fall from 8192 to 1024 over a warm-up of 16     lines of clean noise from a tile start, no
                 grows by 8 a line against a noise spread of    lines, and masking starts at line 16 (4.5).     cell masked
                 about 2,250, so about 500 of the 1,024 cells
                 of every line from line 2 on are masked and
                 refilled.
=====  ========  =============================================  ==============================================  ==========================================
