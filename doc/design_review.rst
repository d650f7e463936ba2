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
DR10   serious   After a tile's last line the input stops. The  Each line ends with one flush frame of 256      Every run ends its input and waits for the
                 engine's last frames wait for later points     zero points in each context (5.1).              last output sample of the case
                 that never come, and the tile never leaves.
DR11   serious   An input gap stops the forward context at      The inverse release counts written tile         ``gaps``
                 point 63 of a line's last frame. A timed       words, not cycles (5.3).
                 inverse start reads bin 128 of an old line.
DR12   serious   A tile edge between F = 3 and F = 4 makes      A neighbour outside the tile counts as          ``burst`` (edges at first and last lines),
                 refill read a frame that the neighbour line    masked. The last line of a tile starts its      ``tiles``
                 never had.                                     inverse after its own last sample.
DR13   moderate  A reset in mid-line, or a short line, shifts   Short lines are padded, long lines cut, and     ``errors``, ``reset_clk`` with case
                 the framing of every later line.               framing restarts at the next line (3.2).        ``resume``
=====  ========  =============================================  ==============================================  ==========================================

4. Third round
==============

A reading of the statistics rule against clean noise found the fault in the
following table. The fix is in the specification (4.5), the reference model and
the detect stage of the RTL.

=====  ========  =============================================  ==============================================  ==========================================
Id     Severity  Failing case                                   Fix                                             Covered by
=====  ========  =============================================  ==============================================  ==========================================
DR14   serious   Clean noise from an epoch start, reset values  The spread starts at 4096, the median steps     Case ``warmup`` in run ``clean``: 24
                 with masking on. The spread starts at 0 and    fall from 8192 to 1024 over a warm-up of 16     lines of clean noise from a tile start, no
                 grows by 8 a line against a noise spread of    lines, and masking starts at line 16 (4.5).     cell masked
                 about 2,250, so about 500 of the 1,024 cells
                 of every line from line 2 on are masked and
                 refilled.
=====  ========  =============================================  ==============================================  ==========================================

5. Fourth round
===============

The floorplan of section 9 was redesigned from the data flow after run R1, so
the changed sections 9 to 12 were read again, with only the requirements and
the plan, by a reader who had no part in them. The faults are listed in the
following table.

=====  ========  =============================================  ==============================================  ==========================================
Id     Severity  Failing case                                   Fix                                             Covered by
=====  ========  =============================================  ==============================================  ==========================================
DR15   serious   The core has no Metal5 grid, against "grid on  None in the core. A core Metal5 mesh lands a     Sign-off ``grid``, ``ir``, ``drc`` and
                 Metal5 and TopMetal1". The rails carry         second via array on each TopMetal1 strap next   ``lvs`` on each base run
                 current up to 37.8 um to a stacked via, and    to the rail stacks, which gave 776 TopVia1
                 no drop estimate is given.                     spacing markers and one short in run R1, and
                                                                the kit's own grid joins the rails to
                                                                TopMetal1 in the same way. Metal5 carries the
                                                                grid over the macros. The drop is measured at
                                                                the feed points, and the integration notes
                                                                give the share left to the top level.
DR16   serious   Frame 2 of a line whose neighbours lie in      The read path keeps one stage, sized by the     Sign-off ``slack`` at slow; path from
                 slots 1 and 3 reads T1, T3 and T5, so the      placer and the repairs; its slack after the     ``u_tile/read_half`` to ``u_refill``
                 slot mux has a leg of about 1.9 mm from the    tree was +0.20 ns in run 12. A further stage
                 north street through the spine.                on every tile bus stays the fix if it fails
                                                                after routing.
DR17   serious   401 nets across the pair use 95% of the        Text corrected: the nets crossing each row are  ``scripts/row_crossings.tcl`` on every
                 spine's 423 tracks on one layer, not "under a  measured on the placed database, and the        placed run, and the overflow of global
                 third".                                        40 um gaps between the macros of a row carry    routing
                                                                wires too (9.4).
DR18   moderate  A macro 0.4 ns early and a register 0.25 ns    Skew is taken over the flip-flop clock pins.    ``scripts/clock_tree.tcl`` at slow and
                 late are 0.65 ns apart, over the 0.6 ns skew   Macro clock pins lie in a window of 0 to        fast on extracted wires
                 limit.                                         0.34 ns ahead of their mean, and the SRAM
                                                                read and input budgets count that window
                                                                (10).
DR19   moderate  No budget shows that 3.0 ns of insertion       The budget follows from the tree's levels and   ``scripts/clock_tree.tcl``
                 reaches the statistics macros 3.2 mm from the  the measured delay per level (10).
                 clock pin.
DR20   moderate  2.5% spares on 32,000 instances give a pitch   The count is taken over the placed instances,   ``scripts/spare_reach.tcl`` on the final
                 of 124 um and a worst distance of 87 um.       about 76,000, which gives about 380 clusters    layout
                                                                and a pitch of about 80 um, and the distance
                                                                is straight-line from a cell's centre (12).
DR21   moderate  Two clusters near the refill weights give 8    Four clusters within reach of every effective   ``scripts/spare_reach.tcl`` and the
                 gates against up to 30 for change A.           weight register (16 gates, 4 flip-flops), and   respin's gate count
                                                                the rest of the grid within 80 um.
DR22   minor     The statistics row (1,787 um) cannot lie       Text corrected: the row ends at the east core   Floorplan check in CI
                 east of the middle (1,298 um).                 edge, and a table gives every macro's origin
                                                                (9.3).
DR23   minor     Band heights in the text did not match the     Text and table now come from one floorplan      Floorplan script log
                 row table.                                     log.
DR24   minor     The ``reg_clk`` tree serves about 80           One count is given, from the scan chain of      ``scripts/scan_shift.sh``
                 registers but its chain holds about 70.        the final netlist (12).
=====  ========  =============================================  ==============================================  ==========================================

6. Release 1.0
==============

A reading of release 1.0 found the fault in the following table. Its fix is a
testbench case, and the specification is unchanged.

=====  ========  =============================================  ==============================================  ==========================================
Id     Severity  Failing case                                   Fix                                             Covered by
=====  ========  =============================================  ==============================================  ==========================================
DR25   moderate  Two mutants survive every run: bit 6 of the    Case ``fullscale`` brings -32768 to that        Run ``saturation``, sign-off ``mutants``
                 saturation constant of the negation in the     negation. The label pointer mutant changes no   (30 of 30 and 19 of 20 caught)
                 seventh rotation (``u_fft.u_rotate7``), and    output and stays a survivor.
                 bit 1 of the label read pointer inverted
                 (``u_sched.label_read``).
=====  ========  =============================================  ==============================================  ==========================================

The forward transform never brings -32768 to a rotation. Its input components
are at most 16384 in magnitude (4.1), so a point is at most 23,170 in
magnitude, and every forward butterfly halves (4.2). The rounding of the seven
butterflies and three twiddles ahead of stage 7 adds at most about 10, so no
component there exceeds 23,200. The inverse does not scale, and a refill at
weights near 2.0 reaches full scale (4.6). In case ``fullscale`` the masked
cells of frame 0 of line 17 are refilled from two clipped neighbours, and the
real part of the inverse reaches -32768 ahead of the last -j rotation. With the
mutant, line 17 differs from the reference model from its sample 230 on (run
``saturation``, mutant 29 of the draw).

Bit 1 inverted at the output of ``label_read`` changes no output. The
register's hold path also takes the inverted bit, so in a cycle without a pop
the pointer alternates between the true entry and the entry two places on, and
a pop loads the value read plus one. The pointer and ``phase`` leave the same
reset together, so the pointer holds the true entry in every phase 1 cycle. The
label queue is used and popped only in a cycle with a forward result, and a
forward result leaves the engine on phase 1, 21 cycles after the push on phase
0 that releases it (5.1 and ``rfi_fft``). Detect therefore never sees the other
entry. The proof of the mutant check does not decide this in its time, so the
control draw stays at 19 of 20 against a bar of 14. The unit testbench
``tb/rfi_sched_label_tb.v`` drives the schedule as its neighbours do and
compares the queue's head with a reference queue in every cycle, phase 0
included, so it fails on this mutant (``make unit`` on a copy of ``rtl/``
with the pointer's output inverted, 61,748 failing cycles).

7. Clock gates in the SRAM wrappers
===================================

The design after release 1.3 clocks the address, write data and read data
registers of the single-port SRAM wrappers behind clock gates (6). The change was read
against the specification for hazards at the resets, in scan shift, at
changes of mode, in the timing of the gate enables and at the macro pins.
For that reading the old and new wrappers were run side by side in Icarus
with the kit's models for 200,000 cycles on each of six seeds, with up to
1,322 asynchronous resets a seed and traffic that reads back its own writes,
and no macro pin differed in an enabled cycle. Every run of the bench gave
the same output trace on both designs. That simulation is not part of the
repository. The results are given in the following table.

=====  ========  =============================================  ==============================================  ==========================================
Id     Severity  Failing case                                   Fix                                             Covered by
=====  ========  =============================================  ==============================================  ==========================================
DR26   minor     No output shows whether a wrapper gate gates:  None in the RTL. A gate held open changes no    Sign-off ``mutants`` (a mutant that
                 with all three enables tied high, every run    output, so the saving is measured as power,     changes no output is replaced by proof),
                 of the bench passes with the same trace.       not tested.                                     sign-off ``power`` (127.5 mW in run R18)
DR27   moderate  The change alters the RTL of the released      Both revisions are rebuilt from the changed     ``make signoff`` of both revisions, own
                 base, so the routed base of release 1.3 and    RTL; the respin patches apply to it             ``clock_tree`` and ``respin_gates`` (run
                 its respin no longer match it, and the new     unchanged.                                      R18)
                 gates bring clock subtrees of their own.
=====  ========  =============================================  ==============================================  ==========================================

No fault was shown at the resets, in scan shift or at the macro pins. The
gates hold their latch while the clock is high, so an asynchronous reset
cannot glitch them, and the macro sees ``A_MEN`` low and the reset address
during reset as before. In shift the test enable opens every new gate, and
a capture cycle uses the functional enable, which equals the old load
enable. The deepest new enable is that of the framing memory's address
gate, 13 cells from a ``u_input`` register, with 3.87 ns of slack on ideal
clocks against 4.15 ns for the worst old path into that wrapper.

The mutant draw of run R18 holds one survivor in the tile's pack gate
(``u_tile.u_pack_gate``): ``wr_valid`` stuck at 1 in its enable. The
detector loads every write input of the tile on the edge that raises
``wr_valid``, so between valid cells the inputs hold the last cell, and the
open gate reloads the value that ``pack_low`` already holds. No output of
the block changes. The unit testbench ``tb/rfi_tile_pack_tb.v`` changes the
write data between valid cells, as the tile's interface allows, and checks
the word at the macro's write pins and on read-back, so it fails on this
mutant (``make unit`` on a mutated copy of ``rtl/``, 10,415 failing
checks).

8. Schedule of release 1.5
==========================

Release 1.4 lost and corrupted samples in legal traffic and missed the line
latency bound. The faults DR28 to DR31 were shown on the block itself. The
mended schedule (plan sections 5.1 to 5.4) was then read against the
requirements and the plan alone by readers who had no part in it, working
cases through a cycle-level model of those sections, which gave DR32 to DR36.
The runs named below are those of the bench (``+test=NAME +then=NAME``). The
results are given in the following table.

=====  ========  =============================================  ==============================================  ==========================================
Id     Severity  Failing case                                   Fix                                             Covered by
=====  ========  =============================================  ==============================================  ==========================================
DR28   serious   A short line n + 3 closes while the input      The first sample of line n + 4 is held at the   ``backpressure`` then ``descriptor``:
                 buffer takes the first sample of line n + 4,   port until the inverse of line n has copied     cases ``descriptor`` and ``weights``,
                 whose descriptor then replaces line n's        its descriptor (5.3).                           every line's length, markers and samples
                 before line n's inverse starts.
DR29   serious   A one-sample line with ``in_line`` and         The closing sample sets the tile-last flag      ``errors`` then ``tile_end``: cases
                 ``in_tile`` is not taken as its tile's last    ahead of the descriptor load.                   ``single`` and ``single_end``
                 line: no ``out_tile``, wrong refill, and no
                 output when it ends a take.
DR30   moderate  A flush frame begun just before line n + 1     No flush begins while the port is in the last   ``gaps`` then ``recovery``: stalls of 910
                 closes holds line n's inverse for up to 512    hop of a line. The inverse waits for the        cycles at two points of case ``steady3``
                 cycles, a lag that every later line keeps.     close (5.1).
DR31   moderate  The discarded samples of a long line n + 1     Line n starts at sample L - 1 of line n + 1     ``tiles`` then ``latency``: cases
                 delay line n and every line after it.          (5.3).                                          ``longline`` and ``longtile``
DR32   serious   An F = 4 tile whose last sample comes after a  Sample L - 1 of line n + 2 is held until the    ``tiles`` then ``latency``: case ``pause``
                 pause, then fast F = 3 lines: two F = 4        inverse of line n is in the last quarter of     with pauses of 300, 600 and 1,200 cycles
                 inverses wait for one close, and the first     its last frame (5.3).
                 F = 3 line leaves about 1,300 cycles after
                 its next line's last sample.
DR33   moderate  The interface said that a line waits for the   Interface section 1 names sample L - 1 and      None: text
                 closing sample of the next line, and named     both holds of ``in_ready``.
                 no new reason for ``in_ready`` to fall.
DR34   minor     The wait for a close holds the last two hops   Text corrected (5.1).                           None: text
                 of the previous line, not one.
DR35   minor     A long tile-last line has no bound start,      Its bound counts from its closing sample        Bench latency check, every run
                 since its flag comes only with ``in_line``.    (5.4).
DR36   minor     The slot release of 5.2 named a reader that    Release once the inverse of line n - 3 has      ``tiles`` then ``latency``: case
                 never reads a line outside its tile.           passed frame j or has ended (5.2).              ``longtile`` (single-line F = 3 tiles)
DR37   serious   With source and sink both at one sample every  The hold of DR32 is released once               ``saturation`` then ``rated``: cases
                 4 cycles, the hold of DR32 stops the source    ``out_ready`` has refused an output sample      ``rated`` and ``rated_mixed``, source at
                 for about 500 cycles in each F = 3 line after  since the inverse of line n started (5.3).      most 2 samples behind its cadence
                 an F = 4 tile, since the output paces the
                 inverse of the F = 4 lines.
=====  ========  =============================================  ==============================================  ==========================================

No deadlock was found. The inverse waits only for a line at most one behind
the port's, and the port's holds wait only for the inverse of lines that are
already framed.
