.. ==========================================================================
.. plan.rst  oneida_rfi specification, floorplan and clocking
.. ==========================================================================

=====================================
oneida_rfi time-frequency RFI excisor
=====================================

1. Design
=========

oneida_rfi removes radio-frequency interference from the raw range lines of one
polarization channel of an L-band SAR processor. It takes lines of complex
samples from the BAQ decoder, transforms each line into a short-time spectrum of
256-point frames with 50% overlap, masks every cell whose power stands out from
statistics tracked per bin across lines, refills each masked cell from the same
cell of the neighbouring lines, and resynthesizes the line by overlap-add for the
range-compression block. Two instances serve the two polarizations.

The block is one flat level, ``oneida_rfi``, on IHP SG13G2. It runs on ``clk``
at 136 MHz (7.35 ns), four times the 34 MSa/s range sample rate, and has a
register port on ``reg_clk`` at 25 MHz, asynchronous to ``clk``. It contains 16
SRAM macros. The sizing parameter ``FRAME_BINS`` is 256.

Every number that verification needs is stated in this document once. Section
4 defines the arithmetic bit-exactly. The Python reference model in ``model/``
follows it and produces the expected output of every testbench case.

2. Ports
========

The ports are listed in the following table. Every input is captured by a
flip-flop and every output is driven by a flip-flop.

======================  =====  =====  ==============================================
Port                    Dir    Edge   Function
======================  =====  =====  ==============================================
``clk``                 in     south  Sample clock, 136 MHz
``rst_n``               in     south  Reset of the ``clk`` domain, active low
``reg_clk``             in     south  Register port clock, 25 MHz
``reg_rst_n``           in     south  Reset of the ``reg_clk`` domain, active low
``in_data[31:0]``       in     west   Sample, I in bits 31:16, Q in bits 15:0
``in_valid``            in     west   Sample valid
``in_line``             in     west   Last sample of a line
``in_tile``             in     west   Last sample of the last line of a tile
``in_ready``            out    west   Sample accepted when high with ``in_valid``
``out_data[31:0]``      out    east   Cleaned sample, I in 31:16, Q in 15:0
``out_valid``           out    east   Output sample valid
``out_line``            out    east   Last sample of a line
``out_tile``            out    east   Last sample of the last line of a tile
``out_ready``           in     east   Output sample taken when high with ``out_valid``
``reg_req``             in     south  Register request, four-phase
``reg_we``              in     south  Write when high, read when low
``reg_addr[7:0]``       in     south  Byte address, word aligned
``reg_wdata[31:0]``     in     south  Write data
``reg_ack``             out    south  Register acknowledge
``reg_rdata[31:0]``     out    south  Read data, valid while ``reg_ack`` is high
``scan_en``             in     south  Scan shift enable
``test_mode``           in     south  Test mode: reset synchronizers bypassed
``scan_in[8:0]``        in     south  Scan chain inputs
``scan_out[8:0]``       out    south  Scan chain outputs, low until scan insertion
======================  =====  =====  ==============================================

Samples are signed two's complement. A transfer on either stream takes place in
each ``clk`` cycle in which valid and ready are both high. ``in_line`` and
``in_tile`` are read only with a transferred sample, and ``in_tile`` only
together with ``in_line``.

3. Line, frame and tile structure
=================================

3.1 Lines and frames
--------------------

A tile is a run of lines that share statistics. A line of a tile with F frames
per line (``TILE_LEN``, 3 or 4) carries L = 128 (F + 1) samples, that is 512
samples at F = 3 and 640 at F = 4. The samples of a line form hops h = 0 to F of
128 samples each. Frame j (j = 0 to F - 1) holds hops j and j + 1, so it covers
line samples 128 j to 128 j + 255, and every sample lies in two frames except
those of hop 0 and hop F.

The first line after a reset is the first line of a tile. The line after a line
whose last sample carries ``in_tile`` is the first line of the next tile.

3.2 Malformed lines
-------------------

A line is closed by the sample that carries ``in_line``. A line that is closed
early is padded with zero samples to L samples. In a line that reaches L samples
without ``in_line``, sample L - 1 is the line's last sample. Further samples
are accepted and discarded up to and including the one that carries ``in_line``.
The ``in_tile`` bit of that closing sample applies to the line. Both cases set
STATUS bit 0. The next line is framed from its first sample, so one malformed
line affects no other line.

A reset of the ``clk`` domain in mid-line discards the line. The rest of that
line, as it arrives after the reset, is framed as a short line.

3.3 Line descriptor
-------------------

Configuration is latched into a descriptor when the first sample of a line is
transferred on the input port. The descriptor travels with the line, and detect,
refill and overlap-add each use the descriptor of the line that they work on.
The descriptor holds the fields in the following table.

===================  ========================================================
Field                Source
===================  ========================================================
F                    ``TILE_LEN`` at the first line of a tile, else the tile's
enable               CTRL bit 0
epoch start          first line of a tile, or a restart pending in CTRL bit 1
line index           0 at an epoch start, then counting, held at 16
k, step_m, step_s    THRESH_K
w_prev, w_next       WEIGHTS
tile first           first line of a tile
tile last            ``in_tile`` on the line's closing sample
===================  ========================================================

4. Arithmetic
=============

All shifts below are arithmetic. ``sat16`` clamps to -32768 to 32767 and
``sat15`` to -16384 to 16383. ``rnd(x, n)`` is ``(x + 2**(n-1)) >> n``, rounding
halves up, and ``rne(x, n)`` is ``(x + 2**(n-1) - 1 + ((x >> n) & 1)) >> n``,
rounding halves to even.

4.1 Window
----------

The analysis and synthesis windows are both the periodic square-root Hann
window in unsigned Q1.15, ``wn[n] = round(32768 sin(pi n / 256))`` for n = 0 to
255 (halves rounded away from zero, ``wn[128]`` = 32768). In frame 0 the first
half (n < 128) uses 32768 instead, and in frame F - 1 the second half (n >= 128)
uses 32768 instead, in both windows. The product of the windows then sums to one
over every sample of the line.

Frame j, window sample n of line sample s = 128 j + n, is fed to the transform as
``xw = rnd(x * w[n], 16)`` for each of I and Q. This includes a gain of 1/2 that
keeps every butterfly within range.

4.2 Transform
-------------

The engine computes a 256-point DFT, radix 2 squared, decimation in time. Its
input stream is in bit-reversed order (stream position i carries window sample
``bitrev8(i)``) and its output is in natural order (stream position k carries bin
k). Between input and output the stream passes eight butterfly stages s = 0 to 7.
Stage s pairs stream positions i and i + D, D = 2**s, for every i with
``i mod 2D < D``, and replaces them by ``a + b`` and ``a - b`` (a at i, b at
i + D). Ahead of the butterflies two kinds of rotation are applied to single
positions:

* ahead of stage s = 2m + 1 (m = 0 to 3), position i is multiplied by -j when
  ``(i >> 2m) & 3`` is 3. (a + jb)(-j) is taken as (b, sat16(-a)).
* ahead of stage s = 2m (m = 1 to 3), position i is multiplied by the twiddle
  W = cos t - j sin t, t = 2 pi e / 4**(m+1), with
  ``e = r2[(i >> 2m) & 3] * (i & (4**m - 1))`` and r2 = (0, 2, 1, 3). The
  twiddle is held as ``wr = round(16384 cos t)`` and ``wi = round(-16384 sin t)``
  (halves away from zero), and the product of a + jb is
  ``(sat16(rnd(a wr - b wi, 14)), sat16(rnd(a wi + b wr, 14)))``.

The forward transform scales every butterfly by one half,
``rne(a + b, 1)`` and ``rne(a - b, 1)``. The inverse transform does not scale
and saturates, ``sat16(a + b)`` and ``sat16(a - b)``. The inverse conjugates its
input (``(re, sat16(-im))``), runs the same stages and conjugates its output the
same way. Both transforms use the same twiddles.

Halves are rounded to even in the forward butterflies and in the tile word
because rounding them up adds the same bias to every bin, which the inverse
turns into an error of about 500 LSB at the first sample of each line.

4.3 Tile word
-------------

The forward output X of each bin is stored as ``t = sat15(rne(X, 1))`` for each of I
and Q. The tile word at the bin pair (2b, 2b + 1) holds
``{mask[2b+1], Q[2b+1], I[2b+1], mask[2b], Q[2b], I[2b]}`` with 15-bit
components, 62 of its 64 bits (bits 63:62 zero).

4.4 Power code
--------------

The power of a cell is ``P = tI*tI + tQ*tQ`` (at most 2**29). Its 16-bit code is
0 for P = 0 and otherwise ``(e + 1) * 2048 + mant``, where e is the position of
the leading one of P and mant is the 11 bits below it, ``(P << 11 >> e) & 2047``.
The code is monotonic in P and about 2048 (log2 P + 1).

4.5 Statistics and mask
-----------------------

Each frame position j of each bin b has a median m and a spread s, 16 bits
each, held in statistics memory j at address b. The line index n of the
line's descriptor counts the lines of the statistics epoch. For the cell's
code c, with the old m and s:

* mask = enable and (n >= 16) and ``c > m + ((k * s) >> 4)``, compared without
  overflow. k is unsigned 4.4.
* at an epoch start (n = 0): m' = c and s' = 4096.
* otherwise: m' = m + u (at most 65535) when c > m, m - u (at least 0) when
  c < m, else m. The median step u is ``8192 >> floor(log2 n)`` for n = 1 to
  15, which gives 8192 at line 1, 4096 from line 2, 2048 from line 4 and 1024
  from line 8, and u is step_m from line 16 on. With d = abs(c - m),
  s' = s + step_s (at most 65535) when d > s, s - step_s (at least 0) when
  d < s, else s.

The first 16 lines of an epoch (W = 16) are its warm-up and are never masked,
so an epoch of 16 lines or fewer passes unmasked. At the register reset values
with masking enabled, no cell of the testbench's clean-noise cases is masked
after the warm-up, and the reference model masks fewer than 5 in a million
clean cells in lines 16 to 300 of an epoch.

A median started from one code can lie many octaves from the true one, because
the log power of a noise cell varies widely, and the falling steps bring 99% of
the medians within two octaves by the end of the warm-up. The spread starts at
two octaves, about 1.8 times the median absolute deviation of the clean-noise
code (about 2,250), so that at the default k of 3.0 the threshold clears clean
noise while the median settles.

At the default step_s the spread then falls toward that deviation by about 3
code units a line. In an epoch longer than about 300 lines, clean cells begin
to exceed the threshold at k = 3.0, up to about one in a thousand once the
spread has settled. A k of 4.0 keeps clean noise below one in a million.

4.6 Refill
----------

Refill works on line n with neighbours n - 1 and n + 1 in the same frame and
bin. A neighbour outside the tile (n - 1 when n is the tile's first line, n + 1
when n is its last) counts as masked. With the line's own cell (own, mask ms) and
the neighbours' cells (prev, mp and next, mn), each component of the inverse
input is:

* own, sign-extended, when ms is 0.
* 0 when ms is 1 and mp or mn is 1.
* ``sat16(rnd(w_prev * prev + w_next * next, 7))`` when ms is 1 and mp and mn are
  0. The weights are unsigned 1.7 (0x80 is 1.0).

The weights that reach the multipliers are registered effective weights, each
bit the AND of the line's programmed weight bit and the refill-enable
``ms and not mp and not mn`` for its own neighbour.

4.7 Overlap-add
---------------

The inverse output v of window sample n is weighted as
``y = sat16(rnd(v * w[n], 13))``, which restores the gain of the forward path.
Output sample 128 j + n of the line, for 0 < j < F and n < 128, is
``sat16(y_j[n] + y_(j-1)[n + 128])``. Hop 0 is ``y_0[n]`` and hop F is
``y_(F-1)[n + 128]``.

A noise-like line with no masked cell is reconstructed within 30 LSB rms in
each of I and Q at any input level, an error set by the rounding of the tile
word. No sample of 20,000 lines of Gaussian noise (30 to 10,000 LSB rms, F = 3
and 4) on the reference model came out more than 131 LSB off.

In a line whose energy lies in a few samples the tile-word roundings add up in
phase, because every bin of an impulse has the same magnitude. The nine
halvings from window to tile word can leave two thirds of an LSB in every bin,
and the inverse and the synthesis window scale a tile-word LSB by 1,024 under a
flat window and by 1,448 at line sample 128 j + 64 (0 < j < F), where the bins
of both overlapping frames differ only by quarter turns. An impulse is
therefore reconstructed up to 683 LSB off under a flat window and up to 967 LSB
off at those samples. That is the largest error that a search on the reference
model found for a line without a masked cell, and the rounding steps of
section 4, each at its limit, bound the error of any such line at 2,300 LSB.
The reference model prints the largest error of each case.

5. Schedule
===========

5.1 Engine contexts
-------------------

A free-running phase bit alternates from the first cycle after reset. The engine
takes forward points on phase 0 and inverse points on phase 1, one point per
context every 2 cycles at most. Each context advances its delay lines only on its
own valid points, so a context can pause at any point. In every stage a point
leaves D pushes after it entered, so result k of a frame leaves at the push
that carries point k of the next frame, 255 pushes after its own point 255.

A line takes F frames in each context. A frame's results leave only while
later points enter, so a context is fed a flush frame of 256 zero points
whenever it would otherwise stop after a line's last frame, and every result
then leaves without later input. The results of a flush frame are discarded.
The forward context always flushes after a line, which costs (F + 1) 512
cycles a line, equal to the line's 128 (F + 1) samples at 4 cycles a sample.
The inverse context flushes only when the next line's inverse cannot start at
once. It does not begin a flush while the input port is in the last hop of a
line (its last 128 samples, up to sample L - 1), since that line could close
early in the flush and leave the next inverse waiting for up to 512 cycles. It
waits for the close instead, which holds the last two hops of the previous
line until then. After a backlog the inverse works at F 512 cycles a line,
512 cycles less than the input's line time, and catches up. A backlog arises
where a tile of F = 4 is followed by one of F = 3, and after ``out_ready`` has
been low.

5.2 Forward context
-------------------

The forward context is fed point i of frame j only when window sample
``bitrev8(i)`` of the frame has been written to the framing memory, so gaps in
``in_valid`` become bubbles. Frame j of line n starts only when every tile word
of frame j of line n - 4, which shares the slot, has been read, that is once the
inverse of line n - 3 has passed frame j or has ended.

5.3 Inverse context
-------------------

Inverse frame j of line n starts once line n is closed and the last sample of
line n + 1 has been transferred, or once line n is closed when it is the last
line of its tile. The last sample of a long line is sample L - 1 (3.2), so the
discarded samples of line n + 1 do not delay line n. The inverse copies F, the
outside flags and the weights of line n's descriptor when it starts, and
refill and overlap-add take them from that copy. The first sample of line n + 4,
which loads the same descriptor slot, is held at the port until then. Sample
L - 1 of line n + 2 is held at the port until the inverse of line n is in the
last quarter of its last frame, so that line n + 1 can start within 128 cycles
of it. Without that hold, two F = 4 lines that wait for one late close would
run back to back while a fast source closes the F = 3 lines behind them. The
hold serves the latency bound of 5.4, which holds with ``out_ready`` high, so
it is released once ``out_ready`` has refused an output sample since the
inverse of line n started: the output then paces the inverse, and with the
sink at one sample every 4 cycles the inverse of an F = 4 line takes the
2,560 cycles of its output while an F = 3 line arrives in 2,048. Point i of the frame reads bin ``bitrev8(i)`` of lines n - 1, n and n + 1
and is fed only when that bin of frame j has been written for each of the three
lines. The release counts written words, not cycles, so a pause of the forward
context delays the inverse and never lets it read an old word. The inverse
context is fed a point only while the overlap-add memory has room for every
point in flight, so ``out_ready`` low stops the inverse, then the slot rotation
stops the forward context, and ``in_ready`` falls. No sample is dropped.

5.4 Throughput and latency
--------------------------

The block sustains one sample every 4 cycles in and out. The latency from the
transfer of the last sample of line n + 1 to the first output sample of line n
is at most 1,024 cycles with ``out_ready`` high. For the last line of a tile it
is counted from the line's closing sample plus one line time, 512 (F + 1)
cycles. A line whose inverse starts with the pipeline empty sends its first
sample about 555 cycles later, and 810 cycles later when the last two hops of
the line before it are still to be sent (768 cycles at the output rate). The
holds of 5.3 and the rule of 5.1 start the inverse at most about 130 cycles
after the bound's reference, which gives 940 cycles at most.

The bound holds where lines n and n + 1 are well formed. A short line is padded
at the rate of the forward context, so the line ahead of it can exceed the
bound by up to one line time. A malformed line n can start its output up to two
line times after the bound, and one line time later for each short line that
closed in the six line times before it. After ``out_ready`` has been low, the
bound holds again from the third line that closes after ``out_ready`` returns
high.

6. Memories
===========

Each memory group is organized as shown in the following table. Every single
port macro reads on one phase and writes on the other, so it never sees a read
and a write in one cycle. Every macro input is driven by a flip-flop and every
output is captured by a flip-flop.

===========  ==============================  ==========================================
Group        Macros                          Organization
===========  ==============================  ==========================================
framing      RM_IHPSG13_1P_256x32 x 1        two 128-word halves by hop parity
FFT          RM_IHPSG13_2P_256x32 x 2        delay stages 128 and 64, one region a context
statistics   RM_IHPSG13_1P_256x32 x 4        memory j = frame position j, address = bin,
                                             word = {median, spread}
tile         RM_IHPSG13_1P_256x64 x 8        slot s = line mod 4 in macros 2s and 2s + 1
                                             (frame position bit 1), address
                                             {j[0], bin[7:1]}
overlap-add  RM_IHPSG13_2P_256x32 x 1        two 128-word halves in ping-pong
===========  ==============================  ==========================================

``A_DLY`` and ``B_DLY`` are tied to 1, BIST inputs are tied inactive and bit
masks are all ones.

In the single-port wrappers the registers at the macro pins are clocked
only when they can matter to the macro. The address register loads in a
cycle with a read or write request, the write data register in a cycle with
a write request, and the read data register in the cycle after the macro
read, each behind a clock gate of its own whose test enable is
``scan_en``. The enable registers (``ren_q``, ``wen_q``) and ``read_done``
are clocked in every cycle. The macro therefore sees the same address and
write data as with registers loaded in every cycle in each cycle in which
it is enabled, and holds its inputs while idle. The two-port wrappers of
the FFT, which are enabled in nearly every cycle, stay ungated.

7. Registers
============

Registers are 32 bits at word addresses and live in the ``clk`` domain.
Configuration takes effect at the next line start through the descriptor. Status
bits are sticky and cleared by a read. The map is given in the following table.
Addresses not listed read 0 and ignore writes.

======  ==========  ======  =============================================  =============
Addr    Name        Bits    Field                                          Reset
======  ==========  ======  =============================================  =============
0x00    CTRL        0       enable: masking on                             0
                    1       restart: next line starts a statistics epoch;  0
                            reads 1 while pending
0x04    THRESH_K    7:0     k, unsigned 4.4                                0x30
                    15:8    step_m, median step in code units              0x10
                    23:16   step_s, spread step in code units              0x08
0x08    WEIGHTS     7:0     w_prev, unsigned 1.7                           0x40
                    15:8    w_next, unsigned 1.7                           0x40
0x0C    TILE_LEN    2:0     F, frames per line, 3 or 4; other values are   4
                            ignored and set STATUS bit 1
0x10    STATUS      0       line length error                              0
                    1       TILE_LEN rejected                              0
                    2       masked cell seen                               0
                    31:3    0
0x14    ID          31:0    0x52464901                                     0x52464901
======  ==========  ======  =============================================  =============

A status bit set in the same cycle as the read that clears it stays set, so no
event is lost.

8. Resets
=========

``rst_n`` resets the ``clk`` domain: datapath, register file, statistics
state, descriptors and slot rotation. While the ``clk`` domain is in reset,
``in_ready`` and ``out_valid`` are low and no register access is acknowledged.
``reg_rst_n`` resets only the register port in the ``reg_clk`` domain. Each reset
is asserted asynchronously and released through a two-stage synchronizer of its
own clock. Each must be held low for at least 4 ``reg_clk`` periods (160 ns),
which covers both synchronizers and the handshake between the domains. The
behaviour of each reset at the port is given in ``interface.rst``.

9. Floorplan
============

9.1 Outline
-----------

The outline was fixed at RTL freeze from a starting utilization of 52%, taken
as the standard-cell area of the flat scan-inserted netlist plus the macro
area, over the core area, at an aspect ratio of 1.5. The figures are given in
the following table. ``flow/config.mk`` holds the outline from then on.

==============================  =======================  =============================
Item                            Value                    Source
==============================  =======================  =============================
Macro area                      1.2817 mm2               16 macros, LEF sizes
Standard-cell area at freeze    1.0558 mm2               flat scan-inserted netlist
Core                            2596.8 x 1731.2 um       (sum) / 0.52, at 1.5:1
Core origin                     (10.08, 11.34) um        one site and three rows in
Die                             2616.96 x 1753.92 um     core + 10 um margin, on grid
==============================  =======================  =============================

The hierarchical netlist of the current flow holds 1.1000 mm2 of cells after
scan insertion, which puts the starting utilization at 53.0% in the same
outline.

9.2 Bands
---------

Data flows from the sample input through the framing memory and the FFT, up
into the detector and the tile buffer, back down into the FFT, and out through
the overlap-add. The FFT holds three quarters of the cell area and every
interface of the other units, so it takes one band across the whole core, next
to the register port and clock pins, and the tile and statistics macros are
placed north of it with the units that use them. The bands are listed from
south to north in the following table, with the units assigned to each.

==================  ====================================================  =============
Band                Units                                                 Cells (mm2)
==================  ====================================================  =============
FFT band            ``u_fft``, ``u_input``, ``u_ola``, ``u_sched``,        0.8378
                    ``u_regs``, resets
South tile street   ``u_refill``, ``u_tile`` with tile macros 0 to 4       0.1189
North tile street   ``u_detect``, tile macros 5 to 7                      0.1419
==================  ====================================================  =============

Each band is sized for its cell area grown by 15% for the clock tree, the
repairs and the spares, at one placement density for the whole core. The
density is the grown area over the free height times the core width, 0.518.
A street is never lower than 180 um, which the macro pins and the buses that
leave the spine need for routing (at 150 um, global routing overflowed where
the spine's buses turn west into the south street), and the FFT band takes
the rest. The rows are set from the north core edge down on the 3.78 um row
grid and rounded south, so each street keeps its height. The current netlist
gives an FFT band of 698.4 um, a south street of 180.5 um and a north street
of 182.0 um, each measured between macro edges.

9.3 Macros
----------

Every macro's pins lie on one long edge and face the band that uses them. Each
macro is placed R0 (pins facing south) or MX (pins facing north), so that its
vertical Metal4 supply bars are crossed by the horizontal Metal5 straps. The
rows are listed from south to north in the following table.

=============  ===========================================  ======  ====================
Row            Macros, west to east                         Orient  y (um)
=============  ===========================================  ======  ====================
South edge     FRAMER, FFT delay 64, FFT delay 128          MX      11.34 to 148.31
Row 1          T0, T1 (tile) and OLA                        MX, R0  846.72 to 983.69
Row 2          T2, T3, T4                                   R0      1164.22 to 1283.00
Row 3          T5, T6, T7                                   MX      1323.00 to 1441.78
North edge     STAT0 to STAT3                               R0      1623.80 to 1742.58
=============  ===========================================  ======  ====================

FRAMER lies in the south-west corner next to the sample input pins. The two
FFT delay macros lie in the south-east corner, the stage of delay 128 furthest
east, because the FFT pipeline runs from west to east and ends there. OLA
lies east in row 1, facing the end of the FFT, next to the sample output pins.
The tile macros of row 1 face north into the south street, rows 2 and 3 stand
back to back between the streets, and the statistics macros lie on the north
core edge against its east end, which leaves the north-west corner to the
detector and tile logic. Each macro keeps a 20 um halo, and rows are cut one
halo short of every macro. The x origin of each macro is given in the
following table, from the floorplan script of run 13.

=============================  =============================================
Macro                          x origin (um)
=============================  =============================================
FRAMER                         10.08
FFT delay 64, delay 128        1161.22, 1904.05
T0, T1 (row 1), OLA            10.08, 834.56, 1904.05
T2, T3, T4 (row 2)             10.08, 916.24, 1822.40
T5, T6, T7 (row 3)             10.08, 916.24, 1822.40
STAT0 to STAT3                 820.32, 1276.96, 1733.60, 2190.24
=============================  =============================================

9.4 Channels
------------

Metal1 to Metal4 are blocked over the macros and Metal5 runs along them, so a
net can cross a macro row only between two macros. Row 1 leaves one vertical
channel (the spine) between T1 and OLA, 285 um wide (x = 1619.0 to
1904.1 um). The pair of rows 2 and 3 leaves two channels of 121.7 um, one on
each side of its middle macros (x = 794.6 to 916.2 um and 1700.7 to
1822.4 um), since the read and write buses of T5 and T6 leave their pins at
the middle of each macro. With one spine east of the middle, those buses all
turned east to it, and global routing overflowed on Metal4 over T2 and T5 by
59 in run 12. The channels carry wires only: they have a hard placement
blockage and no rows, so they hold no supply rails. The 40 um gaps between
neighbouring macros of a row carry wires as well.

The buses that cross a macro row are listed in the following table, with their
net counts from the unit ports.

==============================================  =====  ===================
Bus                                             Nets   Crosses
==============================================  =====  ===================
FFT output to the detector                      42     row 1 and the pair
Inverse input from the refill to the FFT        33     row 1
Labels from the scheduler to the detector       32     row 1 and the pair
Read requests and weights to tile and refill    35     row 1
Written-word counts to the scheduler            12     row 1
Detector tile words to the tile buffer          45     the pair
Write ports of tile macros 5 to 7 (shared)      74     the pair
Read data of tile macros 5 to 7                 192    the pair
Status event to the registers                   1      row 1 and the pair
Clock, resets, scan enable, scan chains         15     row 1 and the pair
==============================================  =====  ===================

The unit ports give about 170 nets across row 1 and about 400 across the pair,
and the placed database of run 13 had 180 and 401 (``scripts/row_crossings.tcl``).
Each layer of Metal2 and Metal4 has 594 tracks through the spine of row 1 and
253 through each channel of the pair, at the 0.48 um pitch, so the nets across
the pair need about 40% of the tracks that the two channels give on the two
layers. The streets are at least 180 um high, because at 150 um global
routing overflowed where the buses from the channels turn into the south
street (run 11).

9.5 Placement regions
---------------------

The FFT band is a placement region of its units, which keeps the FFT whole in
its band and every other unit out of it during global placement. The streets
have no region, since their units are drawn to their macros by their own nets.
The region is removed after global placement, so that tree, repair and spare
cells can go wherever their nets need them.

9.6 Pins
--------

``in_*`` pins are on the west edge above FRAMER and ``out_*`` pins on the east
edge below OLA. The register port, clocks, resets and scan pins are on the
south edge between FRAMER and the FFT delay macros, the clocks in the middle.

9.7 Antennas
------------

Signals are routed on Metal2 to Metal5. The router judges every SRAM input
by the one gate area of the macro view (0.20 um2), while the kit's layout
deck judges the gates as drawn, and the enable inputs reach the smallest of
them. Every macro enable (``A_MEN``, ``B_MEN``) therefore has an antenna
diode (``sg13g2_antennanp``) near its pin. After the router's antenna repair
at global routing, every pin at which a ratio still comes within 10% of its
limit gets a diode as well, so that detailed routing starts with that
margin.

10. Clocking
============

``clk`` enters on the south edge, next to the FFT band, which holds three
quarters of the registers. Its tree reaches every register, clock gate and
the 16 macro clock pins with an insertion delay of at most 3.0 ns at every
corner. Skew is taken over the flip-flop clock pins and is at most 0.6 ns.
The fanout limit of 8 of the kit's cells binds the tree: about 10,000 sinks
need five levels of buffers below the root and one more behind each clock
gate. At about 0.15 ns a level and 0.5 ns for the wire from the pin to the
root at the slow corner, the insertion comes to about 2.5 ns, and the
statistics macros, 3.2 mm of wire from the pin, set the longest branch.
``reg_clk`` has its own small tree. Register groups with a common enable sit
behind a clock gate (``sg13g2_slgcp_1``) whose test enable is ``scan_en``.

The clock network draws the largest share of the block's power, so its cells
are sized to their loads. The tree builder puts ``sg13g2_buf_16`` on every
buffer. Above the leaves, each root, delay chain buffer and branch buffer
then takes the smallest of ``sg13g2_buf_4`` and ``sg13g2_buf_8`` under which
no register below the net that drives it moves by more than 0.04 ns at the
slow corner, judged against the arrivals before this step so that the moves
below a buffer and its own stay within 0.04 ns together. Buffers of long
branch wires keep ``sg13g2_buf_16`` by that rule. A buffer that drives up to eight
flip-flop clock pins (2.8 fF each) on a short net, whether a leaf of the
main tree or the last level of a clock gate's own tree, is resized after
the tree to ``sg13g2_buf_4``, at a quarter of the internal power, where that
delays its flip-flops by no more than 0.06 ns; the leaves that drive clock
gates or macros keep ``sg13g2_buf_16``, since a slower edge at a clock gate
delays every register behind it. A leaf of up to three flip-flops then
hands them to a larger sibling leaf within 60 um whose flip-flops arrive
within 0.05 ns of theirs, and its buffer is removed. The tree builder's dummy loads, which even
out the loads of sibling branches, are removed, since the leaf balancing
after the tree sees the arrivals that they were there to even out.

Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs along them, so
a clock net with pins south and north of an SRAM is routed round it,
through a channel between SRAMs or along the core edge, and which way it
goes changes from one routing to the next (run record 28, section 11). The
tree is kept off such crossings where it can be: a buffer that stands
across an SRAM from its driver moves to the driver's side when all its
loads are there, and otherwise gets a copy there for the loads on that
side. A buffer whose input or own net still crosses keeps
``sg13g2_buf_16``, since its edge there cannot be estimated, and after
routing a resized leaf above a late register gets ``sg13g2_buf_16`` back
where that pulls the register in.

The tree builder leaves some flip-flops on the nets of its last branch
level, between the branch buffers and the leaf buffers (146 on the tree of
run R4). Such a flip-flop arrives one buffer earlier
than the rest, and a branch net spans several hundred um, so that its clock
pin slew broke the 150 ps limit at typical (431 ps in run R3). After the
tree each of them moves to the nearest leaf net below the same branch that
has room under the fanout limit (134 in R4); a flip-flop for which no such
leaf exists stays (12 in R4). After the routed repair, a flip-flop whose
clock pin slew at typical is over 150 ps on the extracted wires gets a leaf
buffer of its own beside its leaf's driver (one spare, 235 um from its leaf
buffer, in run R6). Such a buffer delays the flip-flop's clock after the
repair's last timing, so the routed repair runs once more on that
database, with the tree left as it is, and mends the hold paths into those
flip-flops (27 spare flip-flops in trial t19, mended by 2 hold buffers in
trial x21).

The tree builder balances the levels across the clock gates, but the
flip-flops behind a gate still arrive later than some free leaves. After the
tree, every leaf net whose flip-flops arrive more than 0.45 ns before the
latest flip-flop gets one buffer in front of those flip-flops. Extraction
moves the leaves apart again (0.748 ns in run R2, 1.063 ns in R3). In R3 the
latest flip-flops sat behind the refill and detector clock gates, whose clock
pins the tree builder had put behind chains of up to four of its own delay
buffers: on the extracted wires the free leaves came 0.37 ns earlier than on
placement estimates, while those buffer chains did not, so that the gated
flip-flops ended up to 0.78 ns after the mean. Unused spare flip-flops
launch and capture nothing and are left out of the skew.

Per micron, the tree stage's clock wire model matches the extraction. What
it misses is length: a few tree nets are routed round the tile rows at two
to four times the half perimeter of their pins, and the registers below
each come up to 0.17 ns later (run 25). Each round of the routed repair
therefore times the extracted tree at the slow corner, and every register
more than 0.55 ns (with the late derate) after the earliest loses delay
buffers above it, nearest first. A buffer goes only where no register below
it then falls before the earliest, no macro clock pin hangs below it, the
net that takes over its loads keeps within the fanout limit, and its own
net spans no more than 150 um. The trimmed nets are routed again and hold
is repaired on the trimmed tree in the same round.

Macro clock pins lie in a window of 0 to 0.22 ns ahead of the mean flip-flop
arrival on placement estimates, within the 0.4 ns that this specification
allows. The extracted wires added 0.08 to 0.11 ns to the lead in run R2. An
SRAM input
needs 0.85 to 1.0 ns of hold at the slow corner, so an early macro clock
saves hold buffers at every macro input and shortens the SRAM read path. The
tree builder balances the macros against the registers with delay buffers,
so after the tree each macro clock pin is moved up its chain of single-load
buffers for as long as its arrival stays inside the window, and the freed
buffers are removed.

The clock nets of the tile SRAMs along the west core edge run round the tile
rows, and extracted they come out later than estimated: on R13's sign-off
parasitics ``u_tile_ram2`` lagged the mean flip-flop by 0.053 ns at slow and
0.072 ns at fast (run record 28). Each round of the routed repair therefore
times the macro clock pins on the extracted tree in the functional mode at
both corners. A pin with less than 0.05 ns of lead in either corner moves up
its chain of buffers, one buffer at a time, while its lead stays within
0.30 ns in both, and a pin that lags the mean counts as failing, so that the
repair goes on.

The SRAM read is the binding path. Clock to ``DOUT`` is about 5.4 ns at the
slow corner. With 5% derate, 0.2 ns uncertainty and a capture flip-flop at
most 0.6 ns earlier than the macro's clock, about 0.9 ns remain for the wire
to the capture flip-flop, which is placed at the macro's pins. A macro input
is written by a flip-flop next to the pin, and the lead comes off the setup of
that short path.

11. Power grid
==============

The grid is given in the following table. TopMetal1 straps are the block's
supply pins and TopMetal2 is left to the top level.

=============================  ==========  ==========  ===========
Layer                          Width (um)  Pitch (um)  Direction
=============================  ==========  ==========  ===========
Metal1 rails                   0.44        row         horizontal
Metal5 over macros             3.00        25.0        horizontal
TopMetal1 (supply pins)        2.20        75.6        vertical
=============================  ==========  ==========  ===========

The rails join every TopMetal1 strap of their net by a stacked via, so no rail
point lies more than 37.8 um from its strap. Metal5 carries the grid over the
macros only. A Metal5 mesh in the core would land a second via array on each
TopMetal1 strap next to the rail stacks, against the TopVia1 spacing rule, and
its straps of one net would cross the rail stacks of the other. The 25 um
pitch over the macros places straps over both the VDD! band (the lower 38.8 um
in R0) and the VDDARRAY! band of every macro in either orientation. The spine
has no rows and so no rails. The static IR drop is at most 3% of the supply
on each rail.

12. Scan and spares
===================

Every flip-flop is a scan flip-flop. The ``clk`` domain forms 8 chains of
about 1,300 flip-flops, stitched by location after global placement, and
the ``reg_clk`` domain one chain of all its 67 flip-flops (run R1). No
chain ends on the first stage of a synchronizer. In ``test_mode`` the reset
synchronizers are bypassed.

A shift path into a flip-flop clocked later than the launching one needs a
hold buffer, and about half of the paths of a chain stitched by location
are such paths. On the built tree each chain therefore keeps its flip-flops
and both ends and is taken again leaf by leaf. The flip-flops of one leaf
follow each other, nearest first, and the next leaf is the latest of the
next three leaves of the order by location that arrives no more than
0.02 ns after the last one, or else the latest of the three. A chain stays
in its own region, and the shift paths run within one leaf or from a later
leaf to an earlier one except at the start of each run of leaves.

Spare cells make up 2.5% of the placed instances, in clusters of a scan
flip-flop, a NAND2, a NOR2, an inverter and a MUX2. At about 76,000 instances
that is about 400 clusters, which the flow places at 3.5% after global
placement, since the tree and the repairs add about 29% to the instances
later (3% gave 2.33% in run R2). The clusters
stand on a grid over every standard-cell row, empty rows included, at a pitch
that keeps every point where a cell can stand within 72 um of a cluster in
straight-line distance, 8 um inside the 80 um limit for the moves of
legalization. Every effective weight register of the refill (the 16
flip-flops of ``eff_w_prev`` and ``eff_w_next``) has at least four clusters
within 80 um, which gives change A 16 gates and 4 flip-flops beside each of
them. The flow adds clusters beside a register until it has four within
72 um. Distances are taken from the centre of a cell to the mean centre of a
cluster's cells. Spare flip-flops are leaves of the ``clk`` tree and members
of the scan chains.

A spare cell counts as a spare while every input other than clock and scan
is still on its cluster's tie cells. A cell that a change has wired in is
logic from then on, so it is left out of the share and the reach, and a
wired-in flip-flop counts in the skew (section 10). The respin is held to
the same figures as the base.
