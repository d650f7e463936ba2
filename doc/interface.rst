.. ==========================================================================
.. interface.rst  behaviour at the ports and registers
.. ==========================================================================

=====================
oneida_rfi interfaces
=====================

1. Sample streams
=================

Both sample streams are valid/ready interfaces on ``clk``. A sample is
transferred in every cycle in which valid and ready are both high. The block
registers every stream input and drives every stream output from a flip-flop.
The input port accepts a sample in every cycle while the framing memory has a
free word, and it sustains one sample every 4 cycles. The output port holds
``out_data``, ``out_line`` and ``out_tile`` stable while ``out_valid`` is high
and ``out_ready`` is low.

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
input line was. Lines leave in the order in which they arrived. A line waits for
the closing sample of the next line before its output starts, except the last
line of a tile, which does not wait. The latency bound is stated in
``plan.rst`` section 5.4.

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

PENDING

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

PENDING
