Cuckoo-REG interface specification
==================================

This document gives what is seen at the ports and registers of ``cuckoo_reg``.
The function behind them is given in the Cuckoo-REG specification.

Ports
-----

========================= ===== ====== ========= ==================================================
port                      dir   width  clock     function
========================= ===== ====== ========= ==================================================
``clk``                   in    1                core clock, 1.066667 ns
``rst_n``                 in    1      ``clk``   core reset, active low
``cfg_clk``               in    1                register-port clock, 5.0 ns, asynchronous to ``clk``
``cfg_rst_n``             in    1      cfg_clk   register-port reset, active low
``trans_in_valid``        in    1      ``clk``   transmitted beat is valid
``trans_in_line_start``   in    1      ``clk``   first beat of a line
``trans_in_swath_start``  in    1      ``clk``   first beat of a swath (with a line start)
``trans_in_data``         in    128    ``clk``   eight unsigned 16-bit pixels, pixel 0 in [15:0]
``refl_in_*``             in    131    ``clk``   reflected channel, as ``trans_in_*``
``trans_out_valid``       out   1      ``clk``   output beat is valid
``trans_out_line_start``  out   1      ``clk``   first beat of an output line
``trans_out_swath_start`` out   1      ``clk``   first beat of the first line of a swath
``trans_out_data``        out   128    ``clk``   transmitted pixels, delayed by ``L``; 0 when not valid
``refl_out_*``            out   131    ``clk``   resampled reflected channel, as ``trans_out_*``
``fit_valid``             out   1      ``clk``   fit record at the queue head
``fit_ready``             in    1      ``clk``   the record is taken in a cycle with both high
``fit_data``              out   96     ``clk``   fit record; 0 when ``fit_valid`` is low
``cfg_req``               in    1      cfg_clk   request, held until ``cfg_ack`` rises
``cfg_write``             in    1      cfg_clk   1 for a write
``cfg_addr``              in    8      cfg_clk   byte address
``cfg_wdata``             in    32     cfg_clk   write data
``cfg_ack``               out   1      cfg_clk   acknowledge
``cfg_rdata``             out   32     cfg_clk   read data, valid while ``cfg_ack`` is high
``test_mode``             in    1                scan test mode (reset bypass)
``scan_en``               in    1                scan shift enable
``scan_in``               in    9                chain inputs; chain 8 is on ``cfg_clk``
``scan_out``              out   9                chain outputs; 0 while ``scan_en`` is low
========================= ===== ====== ========= ==================================================

Every output is driven by a register. In ``func`` mode ``test_mode`` and
``scan_en`` are 0. The pixel streams have no backpressure.

Pixel streams
-------------

A line is accepted on a beat with ``trans_in_valid`` and
``trans_in_line_start`` high when no accepted line is in progress, and it
occupies the 256 cycles that begin with that beat. The reflected marks must
equal the transmitted marks in every cycle. Each accepted line appears on both
outputs as 256 consecutive valid beats, with ``line_start`` on the first and
``swath_start`` on the first when the input line carried it. The latency ``L``
= 312 cycles is counted between rising edges, from the edge that samples a
beat to the edge that loads it into the output registers: beat ``b`` of a line
whose first beat is at the inputs in cycle ``a`` is on the outputs in cycle
``a + b + L + 1``. Lines may follow each other with no gap. The output never
depends on the gap between lines.

Fit record
----------

========= ====== =============================================================
bits      field  content
========= ====== =============================================================
[31:0]    offset fitted offset, signed, 16 fractional bits, pixels
[63:32]   shear  fitted shear, signed, 16 fractional bits, pixels per 1,024
[79:64]   line   number of the line, counted from 0 after ``rst_n``, wrapping;
                 in release 1.5 from the swath start too (``SWATH_LINES``)
[87:80]   mask   bit ``s`` set when segment ``s``'s shift was absorbed
[88]      flag   valid drop in the line
[89]      flag   early line start in the line
[90]      flag   mark mismatch in the line
[91]      flag   applied fit was clamped for the resampler
[92]      flag   the line started a swath
[93]      flag   means-only line, whose shifts were not used: a swath
                 start, the first line after ``rst_n``, or a line after a
                 flagged line
[94]      flag   a record was dropped since the previous record entered the queue
[95]      flag   an update of this line saturated
========= ====== =============================================================

The record of a line whose first beat is at the inputs in cycle ``a`` enters
the queue at the edge that ends cycle ``a + 296``, so ``fit_valid`` can first
be high in cycle ``a + 297``. The queue holds two records. ``fit_valid`` is
high while the queue holds a record, and ``fit_data`` shows the oldest one and
holds steady until it is taken. A record is taken at a rising edge with
``fit_valid`` and ``fit_ready`` high. When a record arrives at a full queue,
it enters only if the head is taken in the same cycle; otherwise it is
dropped. Mask bits and the solver saturation flag are 0 in a flagged line.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``. The master raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, holds
them until ``cfg_ack`` rises, and then lowers ``cfg_req``. The block lowers
``cfg_ack`` after it sees ``cfg_req`` low. A new request may be raised once
``cfg_ack`` is low. ``cfg_rdata`` changes only in the ``cfg_clk`` cycle in
which ``cfg_ack`` rises, and holds otherwise. For a read it is the register's
value at the access. For a write it is 0.

Every ``cfg_*`` input is registered on ``cfg_clk``. The request crosses to
``clk`` through a two-stage synchronizer, the access is done in the ``clk``
domain, and the core's acknowledge crosses back through a two-stage
synchronizer. ``cfg_ack`` rises 2 to 6 ``cfg_clk`` cycles after the
``cfg_clk`` edge that samples ``cfg_req`` high (12 for a ``FORGET`` write),
and falls 2 to 6 ``cfg_clk`` cycles after the edge that samples it low.

Registers
---------

Addresses are byte addresses. A register holds 32 bits, and bits not listed
read 0. An address that is not listed, or not a multiple of 4, reads 0, ignores
writes and is acknowledged. A write to a read-only register is ignored and
acknowledged.

======= ================== ====== ============== ======================================================
address register           access reset          content
======= ================== ====== ============== ======================================================
0x00    ``ID``             RO     0x43520100 +   [31:8] design identifier 0x435201, [7:0] ``LAG_COUNT``
                                  ``LAG_COUNT``
0x04    ``CONTROL``        RW     0x00000004     [3:0] ``SAMPLE_SHIFT``, [4] ``SWATH_LINES`` (release
                                                 1.5, below)
0x08    ``FORGET``         RW     0x0000FAE1     [16:0] forgetting factor, 16 fractional bits; the written
                                                 word, unsigned, is clamped to [0x08000, 0x10000]
                                                 (0.98 at reset)
0x0C    ``SEGMENT_ENABLE`` RW     0x000000FF     [7:0] one bit a segment
0x10    ``SHIFT_MIN``      RW     -(LAG_COUNT-2) [7:0] signed pixels, read back sign-extended
0x14    ``SHIFT_MAX``      RW     LAG_COUNT-2    [7:0] signed pixels, read back sign-extended
0x18    ``STATUS``         W1C    0              sticky flags, below
0x1C    ``LINE_COUNT``     RO     0              accepted lines, wrapping
0x20    ``ERROR_COUNT``    RO     0              flagged lines, wrapping
0x24    ``DROP_COUNT``     RO     0              dropped fit records, wrapping
0x28    ``FIT_OFFSET``     RO     0              offset of the last record written to the queue or
                                                 dropped; a read also captures that record's shear and
                                                 line word
0x2C    ``FIT_SHEAR``      RO     0              shear captured by the last ``FIT_OFFSET`` read
0x30    ``FIT_LINE``       RO     0              line word captured by the last ``FIT_OFFSET`` read:
                                                 [15:0] line number, [23:16] mask, [31:24] flags
                                                 (record bits 64 to 95)
======= ================== ====== ============== ======================================================

These are the registers of release 1.1, which releases 1.2 to 1.4 keep, with
the bit that release 1.5 adds. In release 1.0, ``FIT_SHEAR`` gave the shear of
the last record written or dropped, like ``FIT_OFFSET``, and 0x30 read 0.
Releases 1.0 to 1.4 read ``CONTROL`` bit 4 as 0 and ignore a write to it.

``STATUS`` bits:

=== ==========================================================================
bit flag
=== ==========================================================================
0   valid drop in an accepted line
1   early line start in an accepted line
2   mark mismatch in any cycle, set at the second rising edge after the
    edge that samples the beat, inside lines and outside them
3   fit record dropped
4   centered sample limited to [-127, 127] (line not means-only)
5   lag accumulator saturated (enabled segment, line not means-only)
6   solver saturation in a line that was not flagged
7   applied fit clamped
=== ==========================================================================

A write of 1 to a ``STATUS`` bit clears it. When a flag sets in the cycle of
such a write, the flag stays set. A line's flags are set in ``STATUS`` by the
time its record enters the queue. ``LINE_COUNT`` increments at the second
rising edge after a line's acceptance edge, ``ERROR_COUNT`` when a flagged
line ends, and the offset behind ``FIT_OFFSET`` and ``DROP_COUNT`` when the
record is written or dropped.

Line numbers from the swath start (release 1.5)
-----------------------------------------------

``CONTROL`` bit 4, ``SWATH_LINES``, is read and written with ``SAMPLE_SHIFT``.
``rst_n`` clears it, and ``cfg_rst_n`` does not change it. Software finds the
feature by writing the bit and reading it back, since releases 1.0 to 1.4 read
it as 0.

Like ``SAMPLE_SHIFT`` and the other fields that shape a line, the bit is
sampled for each accepted line at the line's acceptance edge: the rising
``clk`` edge that ends the cycle after the one in which the line's first beat
is at the inputs. A register write takes effect at the edge that ends its
access cycle. A ``CONTROL`` write that takes effect before the acceptance edge
applies to the line, and one that takes effect at the acceptance edge or later
applies from the next accepted line, for both fields alike.

Every accepted line gets a number, which its record carries in bits 64 to 79.
The first line accepted after ``rst_n`` is numbered 0, and every later line
takes the number of the accepted line before it plus 1, wrapping at 16 bits,
except a line that starts a swath (record bit 92 set, from
``trans_in_swath_start`` on its first beat) and samples ``SWATH_LINES`` as 1,
which is numbered 0. While the bit has not been set since ``rst_n``, every line
is numbered as in releases 1.1 to 1.4. A clear of the bit does not restore that
count: later lines go on from the last number until the next ``rst_n``.
``LINE_COUNT`` counts every accepted line since ``rst_n`` whatever the bit, and
stays the absolute count. A line that is not accepted (a line start inside
an accepted line) has no number and changes none.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case (``SWATH_LINES`` in release 1.5)
     - outcome
   * - a ``CONTROL`` write that takes effect before a swath start's
       acceptance edge
     - the line samples the new ``SAMPLE_SHIFT`` and ``SWATH_LINES``
   * - a ``CONTROL`` write that takes effect at the acceptance edge or in
       the cycles after it
     - the line samples the old values, and the next accepted line the
       new ones
   * - a swath start that samples the bit as 1, followed by ordinary
       lines
     - numbered 0; the lines after it 1, 2 and so on
   * - two or more swath starts back to back, each sampling the bit as 1
     - each numbered 0, and the line after the last 1
   * - a swath start that samples the bit as 0
     - the number before it plus 1
   * - a line without a swath start that samples the bit as 1
     - the number before it plus 1
   * - the bit cleared after a swath start
     - later lines go on from the last number, not from ``LINE_COUNT``
   * - a swath start in a flagged line (valid drop, early line start or
       mark mismatch)
     - numbered 0; its framing flags are set as in any flagged line, and
       its means-only flag as in any swath start
   * - a swath start whose record is dropped at a full queue
     - the record is dropped; the line after it is numbered 1 unless it
       starts a swath itself, so a later record still gives its place in
       the swath
   * - ``rst_n`` with the bit set, in mid-traffic
     - clears the bit and the numbering: the next accepted line is
       numbered 0 and later ones count on from it, as in release 1.4
   * - ``cfg_rst_n`` with the bit set, in mid-traffic
     - the bit and the numbering are unchanged; a ``CONTROL`` write that
       it cuts is carried out whole (both fields) or not at all
   * - the number reaching 0xFFFF
     - the next line is numbered 0

Reading a fit record
--------------------

A record is read as ``FIT_OFFSET``, then ``FIT_SHEAR`` and ``FIT_LINE`` in
either order. The ``FIT_OFFSET`` read returns the offset of the last record
written to the queue or dropped, and in the same ``clk`` cycle captures that
record's shear and bits 64 to 95. The later reads return the captured values,
so the three words always come from one record, however many records arrive
between the accesses. The line number tells which line the record belongs
to, or with ``SWATH_LINES`` set which line of its swath. The captured values change only at the next ``FIT_OFFSET`` read.

The access of a request is carried out in one ``clk`` cycle, the access
cycle. When no other access is in progress and ``rst_n`` is high, the access
cycle begins at the second rising ``clk`` edge after the ``cfg_clk`` edge that
samples ``cfg_req`` high, and its register updates, the capture among them,
take effect at the third. A read returns the values that the registers hold
during the access cycle. A record is written or dropped at a rising ``clk``
edge, and the fit registers show it from that edge on. A record written or
dropped at the edge that ends the access cycle therefore belongs to the next
``FIT_OFFSET`` read.

``rst_n`` clears the offset, the captured shear and the captured line word.
``cfg_rst_n`` does not change them. Line 0 always carries the means-only flag
(bit 29 of ``FIT_LINE``), so a ``FIT_LINE`` of 0 means that nothing was
captured since ``rst_n``: either no ``FIT_OFFSET`` read came after the reset,
or the reset fell between the ``FIT_OFFSET`` read and this one. Software then
repeats the reads from ``FIT_OFFSET``. A record whose line number has wrapped
to 0 with an empty mask and no flags reads as 0 too.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - outcome
   * - a ``STATUS`` write of 1 in the cycle a flag sets
     - the flag stays set
   * - a configuration write that takes effect at a line's acceptance
       edge or later
     - the line uses the old value, later lines the new
   * - a fit record due while the queue is full
     - dropped, unless the head is taken in that cycle; then the record
       enters the queue
   * - a request while the ``clk`` domain is in reset
     - it waits and is carried out in the cycle that ends at the first
       edge out of reset, where its register updates take effect;
       ``cfg_ack`` rises 2 to 6 ``cfg_clk`` cycles (12 for a ``FORGET``
       write) after the first ``cfg_clk`` edge that follows that edge. A
       request that reaches the core later keeps its own timing
   * - an access whose access cycle ends one edge before the first edge
       in reset (``rst_n`` low at the pin, the domain not yet in reset)
     - carried out; a write is undone by the reset, and its ``cfg_ack``
       rises before ``rst_n`` is released
   * - an access whose access cycle would end at the first edge in reset
     - not started; it is carried out after the reset as a request while
       the domain is in reset
   * - an access in progress when ``rst_n`` asserts
     - abandoned and carried out again after the reset
   * - a write whose ``cfg_ack`` rises before ``rst_n`` is released
     - undone by the reset
   * - ``cfg_rst_n`` while a request is in progress
     - carried out whole or not at all; ``cfg_ack`` and ``cfg_rdata`` are
       cleared
   * - a line start sampled at the first rising edge out of reset (the
       second edge after the one that first samples ``rst_n`` high)
     - accepted; a line start sampled at an earlier edge is ignored
   * - two counters incremented in one cycle
     - each counts its own event; the order is free
   * - a record written or dropped at the edge that ends a ``FIT_OFFSET``
       read's access cycle
     - the read returns the record before it and captures that record's
       shear and line word; the new record belongs to the next
       ``FIT_OFFSET`` read
   * - a ``FIT_SHEAR`` or ``FIT_LINE`` read after ``rst_n`` with no
       ``FIT_OFFSET`` read since
     - 0
   * - ``rst_n`` between a ``FIT_OFFSET`` read and the ``FIT_SHEAR`` or
       ``FIT_LINE`` read
     - the later reads return 0, and ``FIT_LINE`` of 0 tells software to
       read from ``FIT_OFFSET`` again
   * - ``cfg_rst_n`` during a ``FIT_OFFSET`` read
     - the capture is made if and only if the access was carried out;
       later reads return the shear and line word of that capture or of
       the one before
