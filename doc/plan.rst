Cuckoo-REG specification
========================

Cuckoo-REG registers the reflected-light swath of one sensor strip onto its
transmitted-light swath. Every ``clk`` cycle it takes one beat of eight 16-bit
pixels on each channel. It measures the shift between the channels in eight
segments of each line, fits an offset and a shear to those shifts by recursive
least squares, and resamples the reflected line with that fit. Both channels
leave the block at one fixed latency, and each line also produces a 96-bit fit
record. The block is one flat level, ``cuckoo_reg``, built in ASAP7 at
937.5 MHz with six ``fakeram_256x128`` SRAMs.

The ports and registers are specified in the Cuckoo-REG interface
specification. This document specifies the function, the arithmetic, the
pipeline, the resets, and the floorplan, clocking and power plan. The
reference model in ``model/`` is bit-exact to it.

Terms
-----

A *beat* is one cycle's eight pixels of one channel. Pixel 0 of a beat is bits
[15:0] and is the leftmost. A *line* is 256 beats (2,048 pixels). A line is
divided into eight *segments* of 32 beats. A *swath* is a sequence of lines
that begins with a line whose first beat carries ``swath_start``.

``D`` is (``LAG_COUNT`` - 1)/2. ``LAG_COUNT`` is odd and is 7, 9 or 11; the
block is built with 9 unless the size measurement in the run records says
otherwise.

``RNA(x)`` rounds a real value to the nearest integer, with ties away from
zero. ``sat_n(x)`` clamps an integer to the signed n-bit range. ``>>>`` is an
arithmetic right shift, which rounds towards minus infinity.

Line framing
------------

The framing logic looks at the transmitted marks. A beat is the first beat of
an accepted line when ``trans_in_valid`` and ``trans_in_line_start`` are both
high and no accepted line is in progress. The accepted line then occupies
exactly 256 cycles beginning with that beat, so that beat ``b`` of the line is
the input of the ``b``-th cycle after it. A line start 256 cycles after an
accepted one is therefore accepted as the next line. The line's acceptance
edge is the rising ``clk`` edge that ends the cycle after the one in which its
first beat is at the inputs.

A line is *flagged* when any of the following occurs in one of its 256 cycles:

* ``trans_in_valid`` is low (valid drop);
* ``trans_in_line_start`` is high in any beat other than beat 0, whatever
  ``trans_in_valid`` is (early line start); that line start is not accepted;
* any reflected mark differs from the transmitted mark of the same name
  (mark mismatch).

A mark mismatch outside accepted lines sets the ``STATUS`` mark flag but flags
no line. Beats outside accepted lines are ignored and produce no output. The
pixel data of every beat of an accepted line is used as presented, whatever
``valid`` is in that cycle.

A flagged line is still carried through and output, and it produces a fit
record. Its shifts are not given to the solver and its segment means are not
kept.

A line is *means-only* when its first beat carries ``trans_in_swath_start``,
when it is the first accepted line since ``rst_n``, or when the previous
accepted line was flagged. A means-only line gathers segment means, and its
shifts are not used.

Binning and centering
---------------------

Each beat gives four binned samples per channel. Sample ``k`` of beat ``b`` is
``x[4b+k] = pixel[2k] + pixel[2k+1]``, an unsigned 17-bit value. A line has
1,024 samples per channel, and segment ``s`` holds samples 128s to 128s+127.

The segment mean of a channel is the sum of the segment's 128 samples shifted
right by 7 (floor), an unsigned 17-bit value. The block keeps one mean per
channel and segment (16 means). At the end of a line that is not flagged, the
16 means of that line replace the kept means. Reset sets the kept means to 0.

A sample is centered with the kept mean of its channel and segment (from the
last well-formed line)::

    c = sat_8((x - mean) >>> SAMPLE_SHIFT), limited to [-127, 127]

``SAMPLE_SHIFT`` is ``CONTROL[3:0]``. The range is symmetric so that negation
is exact. A sample that is limited in a line that is not means-only sets the
``STATUS`` sample saturation flag. (A means-only line after a reset is
centered with means of 0 and is expected to limit.)
Let ``t[n]`` be the centered transmitted samples and ``r[n]`` the centered
reflected samples of the line, with ``r[n] = 0`` for ``n < 0`` and ``n > 1023``
(samples outside the accepted line are zero).

Correlator
----------

The correlator has ``LAG_COUNT`` lanes. Lane ``j`` computes the correlation at
lag ``d = j - D``. The reflected samples enter negated, because reflected
contrast is inverted. For beat ``b`` the lane's beat sum is::

    sum4(b, d) = t[4b]*(-r[4b+d]) + t[4b+1]*(-r[4b+1+d])
               + t[4b+2]*(-r[4b+2+d]) + t[4b+3]*(-r[4b+3+d])

Each product is exact (8 by 8 bits signed) and the beat sum is exact (18 bits).
The lane accumulator is 16 bits, signed and saturating. At the first beat of a
segment it is loaded with ``sat_16(sum4)``, and at every other beat of the
segment it becomes ``sat_16(acc + sum4)``. After the segment's last beat it
holds ``C_s(d)``. An accumulator that saturates in an enabled segment of a line
that is not means-only sets the ``STATUS`` accumulator saturation flag.

The lag window holds 1 + 2 ceil((``LAG_COUNT`` - 1)/8) reflected beats around
the current transmitted beat: three beats at 7 and 9 lanes, five at 11. It
waits for the beat after the current one (two at 11 lanes), which is why the
pipeline has one lag-window cycle (two at 11 lanes).

Peak finder
-----------

For each segment the peak finder takes the lane values ``C(j)`` and finds
``j*``, the lane with the largest value, taking the lowest index on a tie. A
segment whose ``j*`` is 0 or ``LAG_COUNT`` - 1 (an edge lane) is rejected. An
all-zero segment has a tie over every lane, so it is rejected at lane 0.

Otherwise, with ``a = C(j*-1)``, ``b = C(j*)`` and ``c = C(j*+1)``, the
parabolic vertex is refined as::

    den   = 2b - a - c                     (at least 1, because a < b and c <= b)
    frac  = RNA(256 * (c - a) / den)       (in [-256, 256])
    shift = 512 * (j* - D) + frac          (pixels, 8 fractional bits)

The shift is in pixels, because one binned sample is two pixels. It is positive
when the reflected content lies to the right of the transmitted content.

A segment's shift is *accepted* when the line is not means-only, the segment's
bit of ``SEGMENT_ENABLE`` is 1, the segment was not rejected, and
``256 * SHIFT_MIN <= shift <= 256 * SHIFT_MAX``. ``SHIFT_MIN`` and ``SHIFT_MAX``
are signed 8-bit pixel counts, by default -(``LAG_COUNT`` - 2) and
+(``LAG_COUNT`` - 2). The refined shift can reach plus and minus
(``LAG_COUNT`` - 2) pixels.

Solver
------

The solver fits ``y = offset + shear * u`` to the accepted shifts by recursive
least squares with a forgetting factor. Segment ``s`` has the regressor
``(1, u)`` with ``u = (s - 3.5)/4``, the segment's centre in units of 1,024
pixels from the line's centre. Accepted shifts are absorbed in segment order.

Formats
~~~~~~~

Every quantity is a signed 32-bit word unless stated.

============== ============ =====================================================
quantity       fraction     meaning
============== ============ =====================================================
offset, shear  16 bits      the state, in pixels (shear: pixels per 1,024 pixels)
p00, p01, p11  24 bits      the symmetric 2 by 2 matrix P
u8             3 bits       8u = 2s - 7, in [-7, 7]
y              16 bits      the shift, 256 * shift (8 to 16 fractional bits)
lambda         16 bits      forgetting factor from ``FORGET``, unsigned 17 bits
inv_lambda     29 bits      RNA(2^45 / lambda), in [2^29, 2^30]
rec            29 bits      reciprocal of the denominator
============== ============ =====================================================

``mul(a, b, k) = sat_32(RNA(a * b / 2^k))`` is the product of two words taken
at full width, rounded to nearest with ties away from zero and saturated.
``add(a, b) = sat_32(a + b)`` and ``sub(a, b) = sat_32(a - b)``. Every
saturation in an update is noted for the line's solver saturation flag.

State
~~~~~

The initial state is offset = shear = 0, p00 = p11 = 2^28 (16.0) and p01 = 0.
It is set by ``rst_n``, and when a line whose first beat carries
``swath_start`` is accepted, whether or not that line is later flagged. The
fit of such a line is the initial state.

Update
~~~~~~

For an accepted shift of segment ``s``, with ``P`` and the state as left by
the previous update:

1. Forgetting. If p00 > 2^27 or p11 > 2^27 (8.0), the update uses
   lambda = 65,536 and inv_lambda = 2^29 (no forgetting). A direction that
   gets no information can then at most double once (lambda = 0.5) past the
   bound, so the diagonal stays within 16.0, q within 56.3 and a0 and a1
   within 30, and no term of an update saturates however few segments give
   shifts.
   Otherwise it uses the line's lambda and inv_lambda.
2. Gain::

       a0  = add(p00, mul(p01, u8, 3))
       a1  = add(p01, mul(p11, u8, 3))
       q   = add(a0, mul(a1, u8, 3))
       den = add(q, lambda * 2^8); if den < 2^23 then den = 2^23
       rec = (floor(2^54 / den) + 1) >> 1       (at most 2^30)
       k0  = mul(a0, rec, 29)
       k1  = mul(a1, rec, 29)

3. Covariance::

       g   = mul(rec, inv_lambda, 29)
       p00 = sub(mul(p00, inv_lambda, 29), mul(a0, mul(a0, g, 29), 24))
       p01 = sub(mul(p01, inv_lambda, 29), mul(a0, mul(a1, g, 29), 24))
       p11 = sub(mul(p11, inv_lambda, 29), mul(a1, mul(a1, g, 29), 24))

   The gain term is scaled by g before the second factor, because a product
   such as a0 * a0 reaches 256 after a reset and would not fit 24 fractional
   bits.

4. State, with ``y = shift * 2^8``::

       e      = sub(y, add(offset, mul(shear, u8, 3)))
       offset = add(offset, mul(k0, e, 24))
       shear  = add(shear, mul(k1, e, 24))

All right-hand sides use the values from before the update. Steps 2 and 3 do
not depend on the shift, so the hardware computes them for the next segment as
soon as the previous update is done and commits them only if that segment's
shift is accepted.

Lines
~~~~~

The *fit* of a line is the state after the line's last accepted shift, or the
state before the line when it has none. For a flagged line the fit is the state
before the line, and the state is left there: the hardware saves the state
before each line's first update and restores it when the line ends flagged,
because the line's first seven segments are absorbed before the flag is known.

Resampler
---------

The resampler computes the reflected output line from the line's own reflected
pixels ``R[0..2047]`` and its fit. The applied fit is limited so that the
source lies within 16 pixels of the output pixel at both line ends::

    offset_a = clamp(offset, -16 * 2^16, 16 * 2^16)
    limit    = 16 * 2^16 - |offset_a|
    shear_a  = clamp(shear, -limit, limit)

A line whose applied fit differs from its fit has the clamp flag in its fit
record. The source position of output pixel ``x`` has 26 fractional bits::

    pos(x) = x * 2^26 + offset_a * 2^10 + shear_a * x - ((shear_a * 2047) >>> 1)
    i      = pos(x) >>> 26
    f      = (pos(x) >>> 18) & 255
    out[x] = (R[clip(i)] * (256 - f) + R[clip(i + 1)] * f + 128) >> 8

where ``clip`` limits an index to [0, 2047], so that a source outside the line
takes the edge pixel. This is ``p(x) = x + offset + shear (x - 1023.5)/1024``
with the half-pixel term rounded down. The hardware steps ``pos`` by
``8 * (2^26 + shear_a)`` per beat, which gives exactly these values. Eight
interpolation lanes produce one output beat per cycle.

Outputs
-------

Both channels leave the block at latency ``L`` = 312 cycles, counted between
rising edges, from the edge that samples a beat to the edge that loads it into
the output registers: beat ``b`` of a line accepted with its first beat at the
inputs in cycle ``a`` is on the outputs in cycle ``a + b + L + 1``. For each
of its 256 beats ``*_out_valid`` is high; ``*_out_line_start`` is high on beat
0; ``*_out_swath_start`` is high on beat 0 when the line's first beat carried
``trans_in_swath_start``. ``trans_out_data`` is the transmitted input beat
unchanged, and ``refl_out_data`` is the resampled reflected beat (pixel
``x = 8b + m`` in bits [16m+15:16m]). In every other cycle the output marks
and data are 0.

The fit record of a line enters the fit queue at the edge that ends cycle
``a + F``, with ``F`` = 296, so ``fit_valid`` can first be high in cycle
``a + F + 1``. Its contents are given in the interface specification. The
queue holds two records and drives ``fit_valid`` and ``fit_data`` from its
head, so ``fit_valid`` never depends on ``fit_ready`` in the same cycle. A
record that arrives when the queue is full and is not emptied in that cycle is
dropped. ``DROP_COUNT`` is incremented, the ``STATUS`` overflow flag is set,
and the next record that enters the queue carries the dropped-before flag.

Latency budget
~~~~~~~~~~~~~~

The longest path to the output is the fit of the line's last segment.

================================================ ========
step, for the last beat of a line                cycles
================================================ ========
last beat, relative to the line's first beat     255
input register, binning, centering               3
lag window                                       1
products, beat sum, accumulation                 3
peak finder                                      16
solver state update and fit register             8
fit hand-over, resampler and output register     10
margin held for layout                           16
total, which is ``L``                            312
================================================ ========

At 11 lanes the lag window takes one more cycle, which the margin absorbs.
``L`` does not depend on the solver's exact latency: the fit waits in a
pending register and moves into the resampler when the resampler starts that
line, so a fit that is early cannot change the line still being resampled.

Configuration
-------------

Configuration registers are in the ``clk`` domain and are sampled once per
line, at its acceptance edge, and that copy travels with the line through
every unit. A write that takes effect at that edge applies from the next line.
The 32-bit value written to ``FORGET`` is taken as unsigned and clamped to
[32,768, 65,536], and its reciprocal ``inv_lambda`` is computed by a
sequential divider in the register file. The write takes effect, for both
values together, when the divider is done (34 cycles after the access starts),
and the access is acknowledged then.

Resets
------

Both resets are active low. Each passes a two-stage synchronizer on its own
clock, for assertion as well as release, so that every register sees a reset
that is timed like any other input. Every register is reset synchronously or
not at all, because the ASAP7 scan flops have no asynchronous reset. The
synchronized reset is also ORed into the enable of every clock gate, so that
registers behind a closed gate are cleared too. In ``test_mode`` the
synchronizers are bypassed by the reset pins.

The ``clk`` domain is in reset at a rising ``clk`` edge when ``rst_n`` was low
at the rising edge two cycles earlier. At such an edge every pipeline valid
bit, the input registers, the line tracker, the kept means, the solver state,
the fit queue, the output registers, the register file (to its reset values)
and the counters are cleared. A line in progress is dropped and produces no
further output and no fit record. The SRAM contents are not cleared, because a
line reads only words written after it was accepted. A beat is taken only when
the domain is out of reset at its own edge, the edge that samples it, and the
next one. No register access starts while the domain is in reset. The core's
acknowledge is not cleared by ``rst_n``. An access in progress (a ``FORGET``
divide) is abandoned, and the waiting request is carried out in the cycle that
ends at the first edge out of reset.

``cfg_rst_n`` clears only the ``cfg_clk`` side of the register port: the
request register, the acknowledge synchronizer, ``cfg_ack`` and ``cfg_rdata``.
The address, write and data registers have no reset and hold while the request
register is high, so a request cut short by ``cfg_rst_n`` is carried out whole
or not at all.

============= ======================= ================================================
reset         minimum length          what sets it
============= ======================= ================================================
``rst_n``     32 ``clk`` cycles       two synchronizer cycles, plus the longest delay
                                      from an access to ``cfg_ack`` (about three
                                      ``cfg_clk`` cycles, 16 ``clk`` cycles), so that
                                      every write whose ``cfg_ack`` rises before
                                      ``rst_n`` is released is undone by it
``cfg_rst_n`` 4 ``cfg_clk`` cycles    two synchronizer cycles, plus the time for the
                                      core to see the request fall and lower its
                                      acknowledge (four ``clk`` cycles), so that no
                                      acknowledge is stale after the reset
============= ======================= ================================================

Both clocks run during reset. At power-up both resets are asserted for at
least these lengths. A write whose ``cfg_ack`` rises after ``rst_n`` is
released is kept.

Modes and test
--------------

The modes are ``func`` (``test_mode`` and ``scan_en`` low) and ``shift``
(both high, both clocks at 10 ns). Full scan uses ``SDFHx*`` flops, which are
swapped in after the floorplan and stitched by location after global placement
into nine chains. Chains 0 to 7 hold the ``clk`` domain and run west to east,
and chain 8 holds the ``cfg_clk`` domain, so no chain crosses clocks. No chain
ends on a synchronizer's first stage, and the reset synchronizers are the only
flops outside the chains. Each chain's end reaches ``scan_out`` through an AND
gate with ``scan_en``, so that ``scan_out`` is 0 in ``func`` mode, as the RTL
ties it, and never unknown after reset. Clock gates are ``ICGx*`` cells behind the
``clock_gate`` wrapper, with their test enable on ``scan_en``. They cover each
correlator lane, the solver's banks, the resampler and the buffer staging
registers.

Memories
--------

Each SRAM is single-port, 256 words of 128 bits, behind the wrapper
``sram_256x128``, the only module that names the kit cell. The design uses
read data only in the cycle after a read, because the wrapper's model returns
unknown data after a cycle without a read.

Both buffers are free-running circular memories. A row is two beats, an even
and an odd word at one address of a pair. Rows are written on even cycles of a
free-running phase and read on odd cycles, so no SRAM sees a read and a write
in one cycle. The transmitted delay line is one pair, 512 beats deep, read at a
fixed distance behind its write pointer. The reflected buffer is two pairs with
rows interleaved between them (row ``r`` in pair ``r mod 2``), 1,024 beats
deep. In each odd cycle the resampler can read one row from each pair, two
words a cycle, which is twice what an unsheared line consumes.

Floorplan
---------

The outline is a rectangle of 1.6:1, long side west to east, sized so that the
scan netlist's cells and the six SRAMs fill 54% of the core. The SRAMs
(16.72 by 84.0 um each, 8,427 um2 together) stand in one row along the south
core edge, flush with it, as three mirrored pairs whose pin edges face a
shared channel of at least 12 um. From west to east they are the transmitted
pair, reflected pair A and reflected pair B. The input registers sit on the
west edge, the correlator lanes in the west region and the north band, the
peak finder, solver, register file and fit queue in the north band near their
pins, the resampler beside the reflected pairs and the output registers on the
east edge. Pixel inputs are on the west edge, pixel outputs on the east edge,
and the register port, fit record, clocks, resets and test ports on the north
edge. The RTL was frozen at commit bef99f2, and the outline was fixed then from
the scan netlist's measured cell area of 8,232.0 um2 and the SRAMs' 8,426.9
um2:

======== ============= ============== ===========
outline  width (um)    height (um)    area (um2)
======== ============= ============== ===========
core     222.048       138.780        30,815.8
die      226.368       143.100        32,393.3
======== ============= ============== ===========

The core edge lies 2.16 um inside the die, a multiple of the row height
(0.27 um) and of the M4 pitch (0.048 um). The starting utilization is 54.06%
and the aspect ratio 1.600. A later RTL change needs a reason from a report,
a review or a failing test.

Clocking and power
------------------

The clock enters on the north edge near the middle and runs as a short trunk on
the upper signal layers to a buffered tree. At SS the insertion delay is at
most 350 ps to every register, clock gate and SRAM clock pin, and the skew is
within 80 ps over the registers and SRAM clock pins. The sensor receiver and
the comparator exchange the pixel streams with this block without retiming, so
the three blocks are built to one clock latency: a mean of 310 ps at SS, with
every register on a pixel port between 270 and 350 ps. The port budgets count
from that mean. Clock gates are not
counted in skew, because a gate leads its registers by its own delay; their
gating checks cover them. The SRAM clock pins hang on the register tree.

The power grid has M1 and M2 rails, M5 straps over the core and across the
SRAMs (which picks up their M4 supply pins), M6 and M7 straps, and an M8 and M9
mesh. The block's supply pins are its M9 straps, fed by the top level. Signals
and clocks route on M2 to M7. Static IR drop stays within 2% on each rail with
3.5 mW for each SRAM.

1.0 GHz speed grade
-------------------

Release 1.2 is a speed grade of release 1.1. It keeps the function, ports,
pins and outline of 1.1 and runs the core clock at 1.000 ns, which is
8.0 Gpixel/s per channel at eight pixels per cycle. The grade is a timing ECO
on the routed 1.1 database, and every limit of the block holds with the core
clock period as the only change. The latency stays at ``L`` = 312 cycles
(312 ns at the grade's clock) against the limit of 320 cycles.

Clocks
~~~~~~

Only the ``clk`` period changes. ``cfg_clk`` stays at 5 ns, both clocks run
at 10 ns in ``shift``, and the uncertainty (32 ps for setup, 8 ps for hold)
and the on-chip variation (5% on cells and wires, 10% on the SRAM) are those
of the block. The clock tree keeps its limits at SS: insertion delay at most
350 ps, skew within 80 ps, and the shared latency of a 310 ps mean with every
pixel-port register between 270 and 350 ps. The crossings of the register
port, the reset pins and the scan inputs are bounded to one core period, so
their bound follows the period to 1,000 ps.

A hold check compares two paths launched by the same clock edge, and the
crossings have no hold check. Hold therefore does not depend on the period,
and release 1.1 keeps +21.2 ps at SS, +11.4 ps at TT and +7.0 ps at FF in
``func`` (run eco1-signoff-4) at either period.

Register-to-register budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path between two ``SDFHx1_ASAP7_75t_L`` flops at SS has the following
budget. Clock-to-Q and setup time are the kit's values at 40 ps slew and
5.76 fF load, and the late derate of 5% applies to clock-to-Q and to every
cell and wire of the path. The derate of the part of the clock tree that the
two flops do not share comes on top.

=========================================== ============ ============
item (ps)                                   1,066.667 ps 1,000 ps
=========================================== ============ ============
period                                      1,066.7      1,000.0
setup uncertainty                           32.0         32.0
clock-to-Q (94.3) with the late derate      99.0         99.0
setup time                                  25.0         25.0
left for logic and wires, derated           910.7        844.0
left for logic and wires, before the derate 867.3        803.8
=========================================== ============ ============

The grade takes 63.5 ps (7.3%) from the logic of every register-to-register
path.

Port budgets
~~~~~~~~~~~~

The port budgets keep their absolute values, because the sensor receiver and
the comparator keep their clock-to-output and setup times. They count from
the mean register latency of the port's clock, as in release 1.1. The time
left inside the block is the period less the budget, from which the
uncertainty, the register's own clock-to-Q or setup time and its distance
from the mean latency are still taken.

=============================== ============ =========== ============ ============
ports                           budget (ps)  clock       inside at    inside at
                                                         1,066.667 ps 1,000 ps
=============================== ============ =========== ============ ============
``trans_in_*``, ``refl_in_*``   430          ``clk``     636.7        570.0
``trans_out_*``, ``refl_out_*`` 480          ``clk``     586.7        520.0
``fit_*``                       590          ``clk``     476.7        410.0
``cfg_*``                       2,500        ``cfg_clk`` 2,500.0      2,500.0
=============================== ============ =========== ============ ============

The fit record port leaves the least time inside the block. Its ``fit_ready``
input reaches the fit queue and the register file's drop count.

Register-port phases
~~~~~~~~~~~~~~~~~~~~

At 1.066667 ns ``cfg_clk`` is 75/16 ``clk`` periods, so the ``cfg_clk`` edges
of one testbench run fall at 16 phases of the ``clk`` cycle, 66.7 ps apart,
within 16 ``cfg_clk`` cycles. At 1.000 ns ``cfg_clk`` is exactly five ``clk``
periods, and a run meets the register-port crossings at one phase only, which
its seed sets. The hardware does not depend on the phase, because every
crossing passes a synchronizer, but a testbench run covers one phase.

The grade's design file is that of release 1.1 with ``clk`` at 1.0 ns and
``+period_ns=1.0`` on each of its 12 runs, which is the most that the
testbench check of sign-off takes. ``make grade-phases`` therefore runs the
seven register-port tests (``registers``, ``port_reset``, ``core_reset``,
``configuration``, ``fit_queue``, ``workload`` and ``p_bound``) at 16 phases
spread evenly over the ``clk`` period, at most 63 ps apart, each with the
expected outputs of its sign-off run. The ``fit_queue`` run at phase 0 is a
listed miss. When the ``cfg_clk`` edges fall on ``clk`` edges the testbench
takes every access cycle as uncertain by one cycle and aims no ``FIT_OFFSET``
read at a record edge. That run must fail with its three listed mismatches
and no other.

Cells and power
~~~~~~~~~~~~~~~

At SS the kit's SLVT cells are 15 to 20% faster than their LVT twins
(``NAND2x1`` 41.8 ps against 49.0 ps at 40 ps slew and 5.76 fF load). The
twins share footprint and pin shapes, so a swap moves no cell and no wire.
At TT an SLVT cell leaks about ten times as much as an LVT one (``INVx2``
about 10 nW against 1.0 nW).

SLVT cells may make up at most 28% of the standard cells, with fill, tap and
decap cells left out. Release 1.1 uses 3.5% (2,076 of 58,961 cells, from
the project's SLVT check on the layout of commit 7ef6afd), which leaves room
for about 14,400 swaps. Even that many swaps add only about 0.1 mW of leakage
at TT.

The power that scales with the clock rises by the period ratio (6.7%). In
the 60.2 mW of release 1.1 at TT (run eco1-signoff-4) that is every part but
the 0.86 mW of leakage and the 21.0 mW stated for the SRAMs in the sign-off
configuration.

======================================= ========== =========== ===========
part (mW)                               1.1        scaling     grade
======================================= ========== =========== ===========
clock-scaled cells and SRAM views       38.3       x 1.0667    40.9
SRAMs, stated                           21.0       none        21.0
leakage                                 0.86       + 0.1       0.96
total                                   60.2                   62.9
======================================= ========== =========== ===========

The grade is expected at about 4.5% above release 1.1, and at about 7% if the
stated SRAM power is taken to scale with the clock as well. The static IR
drop scales with the current and is expected near 1.5% against the 2% limit.

The period variable
~~~~~~~~~~~~~~~~~~~

The core clock period is the variable ``CORE_PERIOD_PS`` of the functional
constraints, in ps, and it is 1,066.667 when it is not set. Releases 1.0 and
1.1 leave it unset. The grade sets it to 1000 in its sign-off configuration
(the ``func`` mode's variables), in its ECO stages, in its own checks and in
the writing of its views. The ``clk`` clock and the one-period bounds are
derived from it, and nothing else in the constraints changes with it. The
feedback group timing, the clock check and the views' read-back print the
``clk`` period that they timed and fail when it differs from the design
file's.

ECO order
~~~~~~~~~

The ECO starts from the routed 1.1 database and its extraction. Every start
cell keeps its place, and the new cells go into free sites.

1. Swaps (``grade/swap.tcl``). Setup is timed in ``func`` at SS on the
   router's extraction, and every path under +8 ps is taken. The target
   lies above zero to cover the difference between the router's extraction
   and that of sign-off and the load that the hold buffers will add. On each
   path the LVT cells that have an SLVT twin are swapped in order of
   delay, greatest first, until the path's shortfall is made up at an
   assumed gain of 15% of each cell's delay. Cells with less than 20 ps of
   hold slack through them are taken after all others, and the launching
   register only where the other cells cannot close the path. A round takes
   every path at once, and at most eight rounds are run. After each round
   the SLVT share is reported, the stage stops with an error above 28%,
   and hold is timed in both modes at SS, TT and FF, one session a mode.
2. Capturing registers and split nets (``grade/swap.tcl``). Some paths
   cannot gain from swaps because their cells are all SLVT already, for
   example the resampler paths from ``lane_shear`` to ``lane_fraction`` in
   1.1. On such a path the capturing register takes its SLVT twin where the
   paths that it starts keep at least 12 ps of hold slack. Otherwise the net
   of the path with the most loads is split, and its loads with at least
   25 ps of setup slack are moved behind a new ``BUFx2_ASAP7_75t_SL`` at
   their centre, which is legalized into a free site with every other cell
   held. The stage fails if setup at SS is still negative.
3. Hold repair (``grade/hold.tcl``), in ``func`` and then in ``shift``, one
   session a mode, because a second constraint file would inherit the ports
   of the first. Repair is run only where an endpoint lies below +5 ps at
   SS, TT or FF. It inserts buffers of the allowed cells in free sites and
   sizes only to cells of the same footprint. The kit's ``HB`` delay cells
   are ``*xp*`` cells and are barred, as in the rest of the flow.
4. ECO route (``grade/route.tcl``) of the new pins and nets. A route that
   stops on the pins of a net that the ECO never touched is taken up again
   with that net's wires removed, at most three times, as in ECO 1. The
   routed layout is then extracted.
5. Timing gate (``route_check`` in ``grade/grade.mk``), before fill. Both
   modes are timed at SS, TT and FF on the routed extraction, and each of
   the six must have setup of at least 0 with no failing endpoint and hold
   of at least +5 ps with no endpoint below it. The clock check follows on
   the routed layout. A miss sends the ECO back to the swaps or the hold
   repair.
6. Finish (``grade/finish.tcl``). The fill is laid under the prefix
   ``GRADE_FILLER_``, so that no start cell is seen to move, and the layout
   files and the final extraction are written. The nets that the ECO
   rerouted are listed against the 1.1 DEF (``grade/rerouted_nets.py``),
   with the clock nets among them named.

The grade's sign-off configuration, ``signoff/cuckoo_reg_1ghz.toml``, takes
the locked limits of the grade and freezes ports, logic, clock tree,
placement, pins, pin order and outline from the routed 1.1 DEF, with the goal
of no moved cell. Its fault reads the 1.1 layout as the grade's and must fail
the slack check. The abstract and the timing models of release 1.2 are kept
in ``views/1.2``, and sign-off compares them with the rebuilt ones.

Compact derivative
------------------

Release 1.3 is release 1.1's function at 937.5 MHz on a smaller die, because
the ASIC carries eight slices and each square micron of the slice counts
eight times. Its netlist is the one that synthesis makes from ECO 1's patched
copy of the sources, and its testbench and expected outputs are those of 1.1.
It is a new layout, made by the block's own flow from the floorplan on with
its own settings (``compact/settings.tcl``) in its own build folder
(``build/compact``), and not an ECO. Every limit of the block holds, with the
die area alone changed to at most 27,250 um2 (``signoff/
cuckoo_reg_compact.limits.toml``). Releases 1.0, 1.1 and 1.2 keep their
layouts.

Outline
~~~~~~~

The outline is a rectangle of 1.6:1, long side west to east, sized so that
the scan netlist's cells and the six SRAMs fill 65% of the core. The 1.1 scan
netlist measures 8,267.3 um2 of cells (that of 1.0 with ECO 1's 96 scan
flops) and the SRAMs 8,426.9 um2, so the core needs 25,683.3 um2. At 1.6:1
that is 126.70 um high, which rounds to 469 rows of 0.27 um, and 469 rows
give a width of 202.608 um (3,752 sites). The row count is capped at 470,
because 471 rows would make a die of 27,322.6 um2, above the goal. The core
edge keeps the 2.16 um margin of 1.0.

======== ============= ============== ===========
outline  width (um)    height (um)    area (um2)
======== ============= ============== ===========
core     202.608       126.630        25,656.3
die      206.928       130.950        27,097.2
======== ============= ============== ===========

The starting utilization is 65.07% and the die is 16.3% smaller than 1.1's.
The core size was fixed after the first layout as the derivative's own
frozen core, so that a later netlist moves no edge.

SRAM row and regions
~~~~~~~~~~~~~~~~~~~~

The structure of 1.0 is kept. The SRAMs stand in one row on the south core
edge as three mirrored pairs (transmitted, reflected A, reflected B, from
west to east), each pair 47.696 um wide with a pin channel of 14.256 um
(14.384 um once the SRAMs are snapped to the 0.432 um macro grid). The three
pairs take 143.1 um of the 202.6 um core, and the remaining 59.5 um is
shared evenly between the four gaps, west of the first pair, between the
pairs and east of the last, which come to 14.7 to 14.8 um. The halos of 1.0
stay: 2.16 um on the outer sides and the top, 0.54 um on the pin side.

Above the SRAMs (84 um tall) the north band is 42.63 um high, 40.47 um above
the halo, against 52.6 um in 1.1. The input registers sit on the west edge,
the correlator lanes in the west part of the north band and the west gap,
the peak finder, solver, register file and fit queue in the north band near
their pins, the resampler beside and between the reflected pairs, and the
output registers on the east edge. The placer puts them there by timing, with
no region or fence.

The core less the SRAMs with their halos leaves 15,617 um2 for standard
cells, less the taps. The scan netlist fills 53% of it at the start and the
routed cells 59% (9,201 um2, run compact-signoff-2). The plan had allowed for
moving the pairs east if the correlator lacked room in the west, but the
first placement left the west gap the least used region (42% at a density
target of 0.78, 38% at 0.85), so the pairs keep the even spacing
(``runs/compact.rst``).

Pins
~~~~

Pins keep their sides and are placed by the block's pin script for wire
length. The west edge (131.0 um) takes the 262 pixel inputs, the east edge
the 262 pixel outputs and the north edge (206.9 um) the 197 pins of the
register port, fit record, clocks, resets and test ports, with ``clk`` at the
middle of the north edge. Their positions differ from 1.1's and are given in
the derivative's own pin table in the integration notes.

Placement
~~~~~~~~~

With 1.0's density target of 0.62 and one site of padding on each side, the
movable cells and their padding fill about 0.62 of the placeable area, which
leaves the placer no room. The derivative's target was set from its first
placements. The movable cells fill 56% of the placeable area, and at targets
of 0.70, 0.78 and 0.85 every region (the north band, the four gaps and the
three channels) came out between 38% and 63%, with the north band at 57%
each time. The global route of each placement overflowed only at the read
pins of the reflected pairs, on free tracks. The target is 0.85, which gave
the shortest wires and a placed setup slack of +6.1 ps at SS with scan flops,
clock gates, OCV and uncertainty, where 0.78 missed by 54.5 ps on two
resampler products and one centering sum. Padding stays at one site, and no
keep-out beyond the SRAM halos is needed.

Clock tree
~~~~~~~~~~

The clock keeps the block's interface latency: at SS a mean register latency
of 310 ps within 10 ps, every register on a pixel port between 270 and
350 ps, insertion delay at most 350 ps and skew within 80 ps. With the spread
of a routed tree (the worst sink about 30 ps above the mean, the earliest
port register about 28 ps below it) these leave a routed mean between 300
and 320 ps, which is narrower than one ``BUFx4_ASAP7_75t_L`` stage of the
delay chain between the ``clk`` pin and the tree (25 to 32 ps at SS).

The chain was therefore sized from the derivative's own routed mean. With
three ``BUFx4`` stages the routed mean was 302.9 ps. The stage that drives the
tree's root buffer was then made a ``BUFx2_ASAP7_75t_L``, whose weaker drive
into the root buffer adds about 5 ps, where a fourth stage would add 25. The
settings name the chain (``clock_delay_chain``, from the ``clk`` pin to the
tree), and the clock tree step builds it in place of its estimate loop. The
routed layout reads a mean of 306.2 ps, a worst insertion delay of 339.5 ps,
a skew of 18.5 ps and pixel-port registers from 278.1 to 329.7 ps
(``make compact-check-own``, run compact-signoff-2). The clock check bounds
the mean on every layout.

Power grid
~~~~~~~~~~

The grid keeps its layers, widths and pitches and the M9 supply pins. About
the same 60 mW is drawn from a free core 23% smaller, so the current density
rises by about 30%, and scaling 1.1's drop gave about 1.8%. The grid was to
be tightened before routing if the drop came out above 1.8%. Sign-off's drop
analysis needs routed nets and refused the placed DEF, so it was run on the
first routed layout of the derivative, with the grid unchanged: 1.38% on VDD
and 1.21% on VSS. The grid therefore stays. The final layout drops 1.39% and
1.27% (run compact-signoff-2), worst at a clock buffer of the tree in the
transmitted pair's channel, at (39.6, 54.3) um. Both lie below the scaled
estimate, which took the whole drop to rise with the average current
density.

Timing, scan and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

Timing is that of 1.1 at 937.5 MHz, with the routed hold margin of +5 ps in
the flow, the ``feedback`` group at SS non-negative and SLVT at most 28% of
the cells. The scan chains are those of 1.1 in count, stitched as 1.0's: seven
chains of 1,467 flops and one of 1,460 on ``clk``, and 77 flops on
``cfg_clk``. The sign-off configuration ``signoff/cuckoo_reg_compact.toml``
includes the derivative's locked limits, reads 1.1's design file and netlist
and the derivative's layout, compares the committed views of ``views/1.3``
with the built ones, and has no ``[frozen]`` table. Its fault reads the routed
1.1 layout as the derivative's, which the floorplan check fails on its core
(222.048 by 138.780 um against the frozen 202.608 by 126.630 um) and its 514
rows (capped at 470), since sign-off's goals check cannot catch a fault.

Spare cells (release 1.4)
-------------------------

Once the slice is on masks, a logic change is cheap only if it can be made in
metal, and that needs unused cells in the base layers near the change.
Release 1.4 is the compact derivative laid out again with clusters of spare
cells, as the base for later metal-only changes. Its function, RTL, netlist,
testbench, outline, pins, limits and interface latency are those of release
1.3, and its layout is made by the block's flow in ``build/spares`` with
``spares/settings.tcl``, which reads the derivative's settings and adds the
spare grid and its own delay chain. Releases 1.0 to 1.3 get no spares, since
the grid setting (``spare_grid``) is empty by default.

Cluster
~~~~~~~

A cluster holds 19 cells in kinds and sizes that the flow already uses, all
LVT, in three rows of 2.862 um (2.29 um2):

==================================== ====== ==========================================
cell                                 count  use in a change
==================================== ====== ==========================================
``SDFHx1_ASAP7_75t_L`` (scan flop)   2      two bits of state
``INVx1_ASAP7_75t_L``                4      polarity, and the select of a mux
``NAND2x1``, ``NOR2x1``              2 each any small cone
``AOI22x1``, ``OAI22x1``             2 each a 2:1 mux, such as a recirculating enable
``AND2x2``, ``OR2x2``, ``XOR2x2``    1 each decode and compare
``BUFx2_ASAP7_75t_L``                1      a long ECO net
``TIELOx1_ASAP7_75t_L``              1      holds every input of the cluster
==================================== ====== ==========================================

The spare flop has only QN and no enable, and it stands on an ungated leaf.
A flop taken into use with an enable and a synchronous clear therefore costs
about three gates: a mux from an ``AOI22`` or ``OAI22`` with an inverter, and
an ``OR2`` or ``NAND2`` into D (with QN as the output, forcing D to 1 clears
the state). A cluster's 16 gates wrap its two flops and leave 10 for the
change. The sizing case is a change of 30 gates and 4 flops in one region:
with 12 gates to wrap the flops it needs 42 gates, and the three nearest
clusters hold 48.

Grid
~~~~

The grid is found from the floorplan's regions when the spares are created:
the north band above the SRAM row, and the seven strips beside the SRAMs
(the four gaps and the three pin channels). The north band takes three rows
of six clusters at a pitch of 33.8 by 13.5 um, where the register port, fit
queue, peak finder, solver and framing lie, and each strip three clusters at
a pitch of 28 um. That gives 39 clusters and 741 cells, 89.3 um2, which is
1.3% of the cells and 1.0% of the cell area. Every standard-cell site lies
within 24.3 um (Manhattan) of a cluster's centre, against 30 um, and every
point of the north band has a second cluster within 38.1 um, against 40 um,
with the worst point at the band's north-west corner. The spare check
measures both on the routed layout.

Each cluster is placed right after global placement at the free legal sites
nearest its grid point, away from taps and the SRAM halos, and fixed there,
so that detailed placement legalizes the other cells around it. The largest
shift from a grid point is 0.9 um, where a tap column stands. The tie-low
cell holds every gate input and each flop's D, the gate outputs stay open,
and the gates and tie nets are ``dont_touch``, out of reach of the repair
steps. Their positions and kinds are written by the spare step and committed
in ``spares/spare_cells.csv``, one line a cell. The starting utilization
rises from 65.05% to 65.40%, as the spare step prints. The outline, the die
and the SRAM row are those of 1.3, and the spare layout takes the
derivative's global placement unchanged, so CI runs the shared stages once.

Clock and scan
~~~~~~~~~~~~~~

The spare flops stand on the clock from the start, so that a metal change
never edits the tree. Those of the two clusters nearest the register port's
registers (north band, fifth column, middle and top rows) are on
``cfg_clk``, the other 74 on ``clk``. Their clock pins join the clock port's
net ahead of every clock gate, so the tree builder puts them on ungated
leaves and balances them. They are fixed in place but not ``dont_touch``,
because the tree builder stops on a ``dont_touch`` sink. D is tied low, and
scan input and enable are stitched like every other flop, so that a flop
taken into use stays in full scan: the ``clk`` spares join the eight ``clk``
chains (seven of 1,476 flops and one of 1,471) and the ``cfg_clk`` spares
the ``cfg_clk`` chain (81 flops). In ``func`` a spare flop's output reaches
only the next flop's scan input, so no spare can be observed, and the placed
and final netlists are proved equal to release 1.1's RTL.

The 78 spare flops add 0.6% to the ``clk`` sinks, but the tree builder made a
different tree of them: 940 buffers where 1.3 had 1,084, with most leaves at
16 sinks rather than 11 or 12, and a mean 9 ps earlier. The routed mean with
the derivative's chain was 296.9 ps, so the chain was sized again from the
spare layout's own routed mean, aimed within 5 ps of 310 ps so that a later
change that reroutes clock wires near its spares keeps room on both sides.
Four stages, a ``BUFx4`` at the pin and three ``BUFx2`` towards the root,
give a routed mean of 308.4 ps, a worst insertion delay of 346.4 ps (at the
clock pins of the reflected pair A), a skew of 28.3 ps and pixel-port
registers from 279.8 to 335.8 ps. The tree's wider spread (registers from
318.2 to 342.2 ps late at SS, against 321.0 to 336.6 ps in 1.3) leaves the
insertion delay only 3.6 ps under its cap, and smaller leaves made it wider
(``runs/spares.rst``).

Sign-off
~~~~~~~~

The sign-off configuration ``signoff/cuckoo_reg_spares.toml`` (name
``cuckoo_reg-spares``) includes its own locked limits, which are the
derivative's under the configuration's file name, and reads 1.1's design
file and netlist at 937.5 MHz. Its ``[frozen]`` table starts from 1.3's routed
DEF and keeps ports, pins, pin order and outline, so that the chip takes 1.4
in 1.3's place. Nothing else is kept, because the cells and wires are new. Its
fault reads the routed 1.1 layout as 1.4's, which the frozen outline fails.
The views are committed in ``views/1.4``. The project's own checks run on it
as on 1.3 (``make spares-check-own``), and the spare check holds every
cluster's inventory, position and orientation against the table, the grid's
distances, the tied inputs and open outputs, the flops' clocks and their
chains. It also finds the grid points and the two ``cfg_clk`` clusters again
from the routed DEF and the settings, as the spare step does, and fails a
cluster whose grid point differs from the table's, whose centre lies more than
1.70 um from its grid point, or whose flops are on the other clock. The bound
is half a site and half a row of rounding plus half the cluster's width and a
tap's width, which is as far as a tap column can push a cluster.

A metal change on 1.4 is checked with a table of the spares that it uses
(``SPARES_USED``). Every input of a listed spare must have left its tie net,
and a listed flop must keep its clock and its place in the chain. A spare
that is not listed is held as on 1.4, so one that was wired without a line
in the table fails.

Line numbers from the swath start (release 1.5)
-----------------------------------------------

The swath controller places each fit record in its swath by the record's line
number. Up to release 1.4 the number counts from ``rst_n``, so the controller
has to keep the number of each swath's first line, and loses it when that
line's record is dropped at a full queue. Release 1.5 adds ``CONTROL`` bit 4,
``SWATH_LINES``, with which a line that starts a swath is numbered 0 and the
lines after it count on from there. The rule, its sampling at line
acceptance and every case where requests meet on the bit are given in the
interface specification, section "Line numbers from the swath start". With
the bit never set, 1.5 numbers every line as 1.4 does.

Release 1.5 is a metal-only change (ECO 2) on release 1.4's routed database.
The cells, the fill, the clock tree, the pins and the wires from V5 upward
stay as they are, and the change is built from 1.4's spare cells and new
wires on M1 to M5 alone.

RTL
~~~

The RTL change is the patch ``eco/eco2.patch``, which make applies after ECO
1's patch to a copy of the sources in ``build/eco2/src``, because 1.4 carries
1.1's function. ``register_file`` gains the bit and its read-back.
``line_framing`` samples it at acceptance into the line's configuration
(``tracked_swath_lines``), as it does ``SAMPLE_SHIFT`` and the other fields,
so that one ``CONTROL`` write reaches a line whole or not at all. ``solver``
takes 0 as the line's number at its line acceptance when the sampled bit and
the line's swath mark are both set, and ``line_count`` otherwise. That number
goes to ``current_line``, and ``line_count`` becomes the number plus 1. The
sampled copy has no reset, like the rest of the line's configuration, since
the solver reads it only at a line acceptance, which always follows the
framing's acceptance of the same line.

Gate-level patch
~~~~~~~~~~~~~~~~

No tool derives a metal-only patch, and the changed cones of the
resynthesized RTL cannot be copied onto spares as ECO 1's were. Synthesis
folds the count's enable into its adder as a carry, and the line-number logic
alone came to about a hundred cells, most of kinds that no spare is. The
patch is therefore written by hand against 1.4's netlist, at the pins of the
registers that change and of the gates just in front of them, and proved
equal to the resynthesized RTL by sign-off's equivalence check. It never
touches the inputs of the count's adder, which also form the count's hold
path: driving the number 0 into them would reload the count in every cycle
of a swath's first line, since the swath mark stays until the next
acceptance, and number a swath's lines 0, 0, 1, 2.

In 1.4's netlist every ``current_line`` bit is loaded through a 2:1 gate
(``AO32`` or ``OAI22``, or an ``OAI21`` for bit 0) whose select is the
solver's line acceptance or its complement. The patch gates that select
rather than each data bit: a ``NOR2`` makes the load that a swath start
holds off (acceptance and not the select), an inverter its complement, and
the ten ``AO32`` and five ``OAI22`` gates take them in place of the
acceptance. A bit whose load is held off and whose hold term is closed by
the acceptance loads 0. The plan of the change put a gate in each bit's data
input instead (16 gates). Both give the same next state, and one gate for
all sixteen bits leaves the spares of the north band for later changes.

``line_count`` is cleared through the synchronous-reset gating that
synthesis left in front of each bit. Bits 1, 2, 3, 5, 7, 8, 10 and 11 read
the reset's active-low net, which the patch replaces with a net that is also
low in a clearing acceptance (an ``AOI22`` of acceptance and select, and of
the active-high reset twice). Bits 4, 6 and 9 read the active-high reset,
which takes that net's complement. Bits 12 to 15 read a shared AND of
acceptance and reset, which the patch replaces with the held-off load ANDed
with the reset. Bit 0 must be set instead, and its gate and ``current_line``
bit 0's both read the OR of the acceptance's complement and the count's bit
0, which an ``OR2`` with the select replaces.

The two new registers are spare ``clk`` flops on ungated leaves, each kept
in its scan chain with its place, clock and scan enable. ``SWATH_LINES`` is
held by an ``OR2`` with the active-high reset and an ``AOI22`` that selects
the written data bit when ``CONTROL`` is written, using the write enable and
its complement that the ``SAMPLE_SHIFT`` bits already read. The line's copy
is an ``AOI22`` on the acceptance and its complement that the other sampled
fields read. The read-back is an ``OAI22`` whose output is ``read_hold`` bit
4's data term, the old term ORed with the bit at the ``CONTROL`` read
address. Every new gate takes its inputs in the polarity that 1.4's nets
already carry, so the patch needs no inverter beyond the load's complement
and the clear's.

The mapping stands as a table in ``eco/eco2_edit.tcl``, spare by spare,
with every net found from the register and pin that it reaches, and every
moved pin checked against the net that it leaves. The edit writes the table
of the spares that it uses, committed as ``eco/eco2_spares.csv``:

=================== ===================== ===============================================
spare               function              use
=================== ===================== ===============================================
``spare_17_flop0``  ``SDFHx1``            ``SWATH_LINES``
``spare_17_flop1``  ``SDFHx1``            ``SWATH_LINES`` sampled at line acceptance
``spare_16_or0``    ``OR2``               ``SWATH_LINES`` held, or cleared by ``rst_n``
``spare_16_aoi0``   ``AOI22``             ``SWATH_LINES`` written from data bit 4 or held
``spare_16_aoi1``   ``AOI22``             line copy loaded at acceptance or held
``spare_16_oai0``   ``OAI22``             read data bit 4
``spare_17_nor0``   ``NOR2``              select: line copy and the line's swath mark
``spare_17_nor1``   ``NOR2``              ``current_line`` load held off by the select
``spare_17_inv0``   ``INV``               its complement
``spare_17_or0``    ``OR2``               ``line_count`` bit 0 set, ``current_line`` bit 0
                                          cleared
``spare_17_aoi0``   ``AOI22``             ``line_count`` kept, low on reset or a clearing
                                          acceptance
``spare_17_inv1``   ``INV``               its complement, for the bits that read the
                                          active-high reset
``spare_17_and0``   ``AND2``              ``line_count`` bits 12 to 15 loaded
=================== ===================== ===============================================

Cluster 17 (north band, sixth column, top row) lies 5 to 8 um from the
solver's line registers, and cluster 16 (fifth column, top row) between the
configuration registers and the register port's read data. Cluster 16's
flops are on ``cfg_clk``, so both flops come from cluster 17.

Route and sign-off
~~~~~~~~~~~~~~~~~~

Only the nets that the change touches are routed, on M2 to M5, in a session
of their own in which every other net, clock and supply nets among them, is
held as special wires. A touched net keeps its wiring: a branch that served
only moved pins is removed back to where the rest of its tree continues, and
the new pins are routed to the part of the tree nearest them. Where a removed
branch came down from M6, the V5 via stays with its landing on M5, lengthened
to M5's minimum area, so that nothing from V5 up changes. The route stage
lists each touched net's shapes from V5 up in 1.4's DEF before it routes and
fails if one is missing after, and it fails rather than open M6. The routed
wiring of the touched nets is spliced into the edited DEF, so that every
other net stays byte for byte as it was.

The sign-off configuration ``signoff/cuckoo_reg_eco2.toml`` (name
``cuckoo_reg-eco2``) includes its own locked limits, which are 1.4's under the
configuration's file name, and reads the patched design file and the
resynthesized netlist. Its ``[frozen]`` table starts from 1.4's routed DEF and
keeps base layers, ports, pins, pin order, outline and clock tree, with the
layers V5 to M9. Its goals hold cells added, removed and moved at 0 and the
rerouted nets at 36, five above the first trial that closed. One fault reads
1.4's routed layout as 1.5's, which equivalence fails, and another adds one
buffer, which the frozen base layers fail. The sign-off bench takes the new
run ``swath_lines`` in place of ``gaps``, since it holds twelve runs at most,
and ``make eco2-regression`` runs all twelve runs of 1.1 and ``swath_lines``
on the patched RTL. ``make eco2-check-own`` runs the layout checks, the spare
check with the table of used spares, and a listing of the clock nets whose
wiring differs from 1.4's, which must find none.

Power recovery (release 1.6)
----------------------------

Release 1.6 is release 1.5's function laid out again for lower power. Its
ports, pins, pin order, outline, interface timing, testbench, expected
outputs and latency (312 cycles on both channels) are 1.5's, and its
abstract is identical to 1.5's, so the chip takes it in 1.5's place. It is a
new base-layer layout by the spare layout's flow and floorplan, on a netlist
synthesized from the RTL with ECO 1, ECO 2 and the power patch applied, with
the 39 spare clusters on their grid again and all unused.

Measure
~~~~~~~

The block can change its own power, ``power_mw`` less ``macro_power_mw``,
since the SRAMs count with their Liberty power for the same accesses plus
the stated 3.5 mW each. It is measured at TT in ``func`` on the testbench's
workload run (``+test=workload +seed=1``) over the window in which the
stream is sustained, from the first output beat (cycle 440) to the end of
the last input beat's cycle (cycle 3711), 3,272 cycles in which the input,
the correlator, the solver and the resampler are all busy as in the middle of
a swath. ``power/window.py`` derives the window from the run's stimulus and
expected outputs. The idle tail of the run is left out, because a swath has
none, and a saving there would save nothing in use. 1.5's layout draws
32.49 mW of its own in the window, and 1.6 must draw at most 90% of that,
29.24 mW, measured by the same configuration. The whole run's power is
reported beside it. The analysis of 1.5's power by unit, class and register
group, and the reasons for each change below, are in the run record
``runs/power-analysis.rst``.

Clock gating
~~~~~~~~~~~~

A flop whose clock runs but which holds still draws about half of a busy
flop's power at its clock pin, and 4,779 flops of 1.5 saw every edge while
on average 2,673 of them held. The patch ``eco/power.patch`` gates the
groups that hold in most window cycles: per-segment state (the centering's
kept and pending means, the peak finder's captured values, limits, divider
and argmax levels), per-line state (the fit queue's entries, the solver's
line context, count, fit and finishing stages, the resampler's pending fit,
limits, start and line registers and its window slots), configuration copies
(the framing's tracked configuration, the register file's configuration,
divider and counters, the register port's read data), and the solver's
precompute banks, each gated in its own phase. The two multiplier bank gates
of 1.5, which opened for every issue or busy stage, are split into one gate
per stage. 58 gates are added and 2 removed, 79 in all.

Every gate is a ``clock_gate`` wrapper with its test enable on ``scan_en``,
so that every chain shifts with the gates open. A gate's enable is its
group's own load condition, ORed with the active-low synchronized reset
where the group has a reset, so that a gated register is cleared in every
reset cycle. Where the enable equals the register's load condition, the hold
multiplexer is dropped and the register loads on every gated edge. Three
groups follow a value that moved one cycle before (the peak finder's levels
behind ``step_valid``, the resampler's clamp stages behind a delay of
``fit_done``, the solver's prediction and magnitudes behind a registered
"state or segment moved"). In each only the functional term is registered,
and the reset is ORed in after that register, so that the gate never loads
a register in the first cycle after reset ends. The solver's followers settle
only in a reset of at least three cycles, which the assertion
``reset_settles`` holds to (the specified minimum is 32). The gates sit 50
to 60 ps before their registers in the tree, and on the synthesized netlist
with ideal clocks every enable met its gating check at SS with 118 ps or
more to spare, so no enable is computed a cycle early. Sign-off's gating
checks on the routed layout pass. Operand isolation beyond the multipliers' per-stage gates was
not needed: no other unused result switches in the window.

Cycle behaviour at every port is 1.5's. The sign-off testbench and all 13
runs of 1.5's regression pass unchanged on the patched RTL.

Layout
~~~~~~

The layout runs the spare layout's flow from the floorplan on, in
``build/powertrial`` for trials and in ``build/power`` for the result
(``make power-gds``, settings ``power/settings.tcl``). It differs from the
spare layout in these stages:

- Floorplan: every signal pin is placed as in 1.5's abstract
  (``views/1.5/cuckoo_reg.lef``), because the pin placer follows the netlist
  and the patched netlist moved 700 of the 721 pins.
- Clock tree: leaves of up to 24 sinks within 25 um, in place of 16 within
  20 um, which halve the tree's buffers and levels on the same placement at a
  lower skew. Each SRAM clock buffer is fed from the tree level, and sized,
  that bring its pin nearest the registers' mean late arrival, so that the
  SRAM pins stay inside the registers' spread and their write data needs
  fewer hold buffers. The scan chains are stitched again leaf by leaf after
  the tree, keeping each chain's flops and ends, because a scan path within
  one leaf needs no hold buffer.
- Delay chain: the gates add a tree level, and the routed mean moved by 14
  to 26 ps more than its placement estimate when the chain changed, so the
  chain's two stages are sized on the routed and extracted tree, each from a
  list of buffers, to the mean nearest 310 ps, and their nets are routed
  again (``power/clock_chain.tcl``). The skew is the tree's own and is not
  loosened.
- Power recovery (``power/power_recovery.tcl``): data-path cells are sized
  down, and SLVT cells put back to LVT, on extracted wires where setup keeps
  its aim, and the nets of every changed cell are routed again. The clock
  tree, the delay chain, the clock gates, the registers and the spares are
  left out. Setup, slew and capacitance are then mended where the new routes
  broke them, and hold only where it fell under the routed 5 ps margin.
  Sign-off's setup at SS, hold at SS, TT and FF and the clock check run on
  the result.

Sign-off
~~~~~~~~

The configuration ``signoff/cuckoo_reg_power.toml`` (name
``cuckoo_reg-power``) includes its own locked limits, which are 1.4's and
1.5's under its file name, and reads the patched design file, its netlist
and the layout in ``build/power``. Its ``[power]`` window is the one above,
its goal holds ``power_mw - macro_power_mw`` at 29.24 mW at most, and its
``[frozen]`` table starts from 1.5's routed DEF and keeps the ports, pins,
pin order and outline. A fault reads 1.5's routed layout as 1.6's, which
equivalence fails. The committed views are ``views/1.6``, whose abstract
equals 1.5's and whose timing models are compared value by value with 1.5's
(integration notes, "Power recovery (release 1.6)").
