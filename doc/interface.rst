.. ==========================================================================
.. interface.rst  behaviour at the ports and registers
.. ==========================================================================

=====================
oneida_rfi interfaces
=====================

1. Sample streams
=================

Both sample streams are valid/ready interfaces on ``clk``. A sample is
transferred in every cycle in which valid and ready are both high. The source
may lower ``in_valid`` before a transfer. The block registers every stream
input and drives every stream output from a flip-flop. The input port accepts
up to three samples back to back and then one every second cycle while the
framing memory has a free word, and it sustains one sample every 4 cycles. The
output port holds ``out_data``, ``out_line`` and ``out_tile`` stable while
``out_valid`` is high and ``out_ready`` is low.

The sample word carries I in bits 31:16 and Q in bits 15:0, both signed. The
markers are defined in the following table.

==============  =============================================================
Marker          Meaning
==============  =============================================================
``in_line``     The transferred sample closes its line
``in_tile``     With ``in_line``, the line is the last of its tile
``out_line``    The output sample is the last of its line
``out_tile``    With ``out_line``, the line is the last of its tile
==============  =============================================================

Every output line has exactly 128 (F + 1) samples, whatever the length of the
input line was. While the block discards the tail of an over-long line, it
accepts a sample in every cycle from sample L + 2 of that line up to its
closing sample. After a short line, ``in_ready`` can stay low for up to about
one line time while the padding is written. ``in_ready`` is also held low
ahead of the first sample of a line while the inverse is four lines behind,
and ahead of sample L - 1 of a line while the inverse still has more than 128
cycles of the line two before it to run, unless ``out_ready`` has refused an
output sample since that line's inverse started (``plan.rst`` section 5.3). A
source and a sink that both keep to one sample every 4 cycles see neither
hold. When output
samples are waiting, the output port delivers one every 3 cycles on average.
Lines leave in the order in which they arrived. A line waits for the last
sample of the next line (sample L - 1 of an over-long line) before its output
starts, except the last line of a tile, which waits only for its own closing
sample. The latency bound is stated in ``plan.rst`` section 5.4.

2. Register port
================

2.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. The host drives
``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``. It keeps
them stable until it sees ``reg_ack`` high, then lowers ``reg_req``. The block
raises ``reg_ack`` once the access has been performed in the ``clk`` domain,
with ``reg_rdata`` valid for a read, and lowers ``reg_ack`` after it sees
``reg_req`` low. ``reg_ack`` never falls while ``reg_req`` is high, and
``reg_rdata`` is stable while ``reg_ack`` is high.

2.2 Access timing
-----------------

The register port samples its inputs on every rising edge of ``reg_clk``. An
access starts at the edge that sees ``reg_req`` high while no access is out.
The address, write flag and data are copied at that edge. The access times are
given in the following table, counted in ``reg_clk`` edges with ``clk`` at
136 MHz. The first row counts from the edge that sees ``reg_req`` high and the
second from the fall of ``reg_req``, so ``reg_ack`` falls at the second
``reg_clk`` edge after ``reg_req`` falls.

========================================  ==========================================
Step                                      Edges of ``reg_clk``
========================================  ==========================================
``reg_req`` seen to ``reg_ack`` high      5 to 6
``reg_req`` low to ``reg_ack`` low        2
``reg_ack`` low to the next access start  1
========================================  ==========================================

``reg_rdata`` is loaded at the edge that raises ``reg_ack`` and holds until the
next acknowledged access. A read returns the register and a write returns 0.
Addresses whose bits 1:0 are not zero, and addresses not in the map, read 0 and
ignore writes. Bits that a register does not implement read 0 and ignore
writes. Writes to STATUS and ID are ignored. A configuration field changes in
the ``clk`` cycle after the access is performed in the ``clk`` domain. STATUS
bits 0 and 2 are set before the last output sample of the line concerned
leaves the block.

TILE_LEN checks bits 2:0 only. A value of 3 or 4 is stored, and any other value
leaves F unchanged and sets STATUS bit 1. CTRL bit 1 is set by writing 1, and a
write of 0 does not cancel a pending restart. A STATUS read returns exactly the
bits that it clears.

If ``reg_req`` falls before ``reg_ack`` rises, which the protocol forbids, the
access may still be performed and is not acknowledged.

2.3 Requests that meet
----------------------

The following table gives the outcome wherever two requests meet on one
register or resource.

==============================================  ==================================================
Case                                            Outcome
==============================================  ==================================================
Configuration write during a line               The line keeps the configuration in its
                                                descriptor. The write takes effect from the next
                                                line whose first sample is transferred after the
                                                write lands in the ``clk`` domain.
Write lands in the cycle of a line's first      The descriptor takes the value before the write,
sample                                          so the write takes effect from the next line.
TILE_LEN written in mid-tile                    Takes effect at the next tile's first line.
STATUS read while a bit is being set            The read returns the old value, and the bit is
                                                left set, so the event is reported by the next
                                                read.
CTRL restart written twice before a line start  One restart, taken by the next line.
==============================================  ==================================================

3. Resets
=========

Each reset is asserted asynchronously and held for at least 160 ns. The
effect of each reset at the ports is given in the following table.

=======================  ==========================================================
Reset                    Effect
=======================  ==========================================================
``rst_n`` alone          Every ``clk`` register returns to its reset value,
                         configuration included. ``in_ready`` and ``out_valid`` are
                         low from the assertion. ``in_ready`` rises at the third
                         rising edge of ``clk`` after the release, or at the first
                         in ``test_mode``. Every sample held in the block is
                         discarded. ``reg_ack`` does not rise while the ``clk``
                         domain is in reset, and a ``reg_ack`` that is already
                         high stays high until ``reg_req`` falls.
``reg_rst_n`` alone      ``reg_ack`` falls and ``reg_rdata`` goes to 0 at once. The
                         ``clk`` domain sees the request fall and ends its half of
                         the handshake. Configuration, status and the sample
                         streams are not affected.
Both together            Both domains return to reset values. No access is
                         performed after the release unless the host raises
                         ``reg_req`` again.
=======================  ==========================================================

A register access that meets a reset ends as given in the following table.

==============================================  ==================================================
Case                                            Outcome
==============================================  ==================================================
Access waiting when ``rst_n`` asserts           Performed once the ``clk`` domain leaves reset,
                                                then acknowledged within 6 ``reg_clk`` edges of
                                                the release.
Access performed but not yet acknowledged when  Performed again after the reset, so a write is in
``rst_n`` asserts                               effect after the reset and a STATUS read returns
                                                the bits set after it.
Read acknowledged within 2 ``reg_clk`` edges    The read data can be partly reset. This race is
after ``rst_n`` asserts                         inherent in reading a register whose reset is
                                                asynchronous to ``reg_clk``.
Access in flight when ``reg_rst_n`` asserts     Either performed exactly as requested or not at
                                                all. The ``clk`` side copies the fields when it
                                                first sees the request and performs the access
                                                only if the request is still up 3 ``clk`` cycles
                                                later.
First access after ``reg_rst_n``                ``reg_req`` high at the first edge after the
                                                release starts the access at the second edge.
First access after ``rst_n``                    Starts at once and is acknowledged once the
                                                ``clk`` domain has left reset.
==============================================  ==================================================

4. Test ports
=============

``scan_en`` and ``test_mode`` are low in functional operation. Each
``scan_out`` is the end of its chain gated by ``scan_en``, so it is low
whenever ``scan_en`` is low. ``scan_in`` is ignored while ``scan_en`` is low.
