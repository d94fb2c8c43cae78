Clock latency shared with the neighbouring blocks
=================================================

The sensor receiver, this block and the comparator are built to one clock
latency (a mean of 310 ps at SS, every pixel-port register between 270 and
350 ps), while the insertion delay stays at most 350 ps and the skew within
80 ps. The figures are from ``make check-clocks`` (``checks/clock_report.py``)
on each routed layout, one corner a session, with the layout's own SPEF.

Runs
----

================================ ========= ========= ============ =========== ========
layout                           mean SS   worst SS  pixel ports  skew SS     verdict
================================ ========= ========= ============ =========== ========
tree alone (commit 523b57a)      228.3     265.2     203.9-245.6  29.6        FAIL
three fixed stages, first build  306.8     345.8     278.8-333.0  28.1        PASS
three fixed stages, next build   334.5     375.8     306.0-359.0  29.0        FAIL
stages sized from the tree       307.0     346.4     279.6-329.7  28.1        PASS
(commit bff6d1c)
================================ ========= ========= ============ =========== ========

All figures in ps.

Diagnosis
---------

The tree alone reached a mean of 228 ps at SS, so all 524 pixel-port
registers lay below the shared window. A chain of three BUFx4 stages between
the clk pin and the tree's root, placed under the pin, met the window in one
build, with the tree's skew bound lowered from 40 to 20 ps (at 40 the
earliest pixel-port register came within 3 ps of 270 ps). The next build,
from a netlist resynthesized after a constraint change, had a tree 26 ps
longer, and the same three stages put the worst insertion delay at 375.8 ps.

Fix
---

The flow now adds stages one at a time after the tree is built, measuring
the mean arrival at the slow corner after each (placement parasitics), and
stops at an estimate of 320 ps. The routed layout reads the mean about 15 ps
below that estimate, and the latest registers (behind the clock gates of the
reflected buffer and the resampler) sit about 40 ps above the mean, so the
aim is 5 ps under 310 to keep the 350 ps cap. In the build of commit bff6d1c
the tree alone estimated 272.8 ps and two stages were added.

The window leaves little room: with a mean of exactly 310 ps the worst
insertion delay would be about 349 ps. A tree with less spread between its
gated and free branches would give more.

Margin to the insertion cap
---------------------------

In run signoff-full-3 the worst insertion delay at SS was 342.1 ps, 7.9 ps
under the 350 ps cap, and the aim was at least 15 ps with the mean and the
pixel-port window unchanged. The worst delay is a late arrival, with the
5% late derates of cells and wires and the slower late slews, while the mean
is taken midway between early and late. In that layout the late arrivals of
the registers averaged 327.3 ps against a middle of 306.0 ps, so 21.3 ps of
the 36.1 ps between the mean and the worst register are the late derate of
the whole clock path, and 14.8 ps are spread.

The spread, by the registers behind each clock gate (late arrivals at SS):

================================== ======= ============ =========
branch                             flops   mean (ps)    max (ps)
================================== ======= ============ =========
free registers                     4,602   324.4        332.5
reflected buffer capture gate      512     334.4        342.1
resampler gate                     2,653   330.5        338.3
solver precompute gate             539     328.0        335.5
other 19 gates                     16 to   324.3 to     325.6 to
                                   542     333.5        334.4
SRAM clock pins (pair b, trans)    4       333.4 to     337.4
                                           337.4
================================== ======= ============ =========

The tree builder reported its own tree balanced to 7.2 ps, so the spread
arises after it, from legalization, repair and routing. The capture gate's
512 registers span 103 um across the reflected buffer's SRAM rows, and their
leaf wires came out slower than estimated. The SRAM clock pins hang on
buffers of their own, fed from the net above the nearest leaf, which puts a
buffer and a longer wire ahead of the pin.

Each attempt below was run from the placed database of the same netlist,
through routing, and measured by ``make check-clocks`` (figures at SS, in ps).

======================================== ======= ======= ====== ============== ================================
attempt (run)                            worst   mean    skew   pixel ports    result
======================================== ======= ======= ====== ============== ================================
layout of signoff-full-3                 342.1   306.0   25.7   278.5-328.9    7.9 ps to the cap
1. tree built to 8 ps of skew, not 20    342.1   306.0   25.7   278.5-328.9    no change, the builder's own
   (clock-1)                                                                   estimate was already 7.2 ps
2. tree repaired on global-route wires   347.8   312.0   29.2   284.8-339.4    worse, the estimates move the
   (clock-2)                                                                   tree the wrong way
3. SRAM clock buffers sized and fed by   340.4   304.8   21.7   279.5-329.4    SRAM pins 327-336, a feed one
   their arrival at SS (clock-3)                                               level up slowed its subtree
4. tree balanced on estimates from the   378.5   329.5   40.7   294.7-362.8    worse, the chain was sized on
   extraction rules (clock-4)                                                  estimates 20 ps low
5. routed tree repaired on extracted     338.1   307.8   19.5   280.5-331.2    kept, 11.9 ps to the cap
   wires, hold mended after it (clock-5)
3 and 5 together                         340.4   304.8   21.7   279.5-329.4    the routed rounds were undone,
                                                                               hold fell to -1.8 ps
======================================== ======= ======= ====== ============== ================================

Attempt 5 is the flow now. After detailed routing, the stage
``flow/clock_balance.tcl`` evens the routed tree out on extracted wires in
rounds judged by skew, each of which must keep hold met, and then mends hold
where it fell under 5 ps (``routed_hold_margin``). The stage
``flow/route_shift_hold.tcl`` does the same for hold in ``shift``. In the
trial build the repair kept two rounds (skew by its own count from 35.6 to
30.5 ps, hold from 9.2 to 0.1 ps), and hold was then mended with 492
buffers in ``func`` and none in ``shift``.

The margin stays under 15 ps. After attempt 5 the late arrivals average
329.2 ps against a middle of 307.8 ps, and the latest pins are the SRAM clock
pins of pair b (338.1 ps) and the capture registers (337.9 ps), 8.9 ps over
the late average. The repair cannot move these further, because every round
that did so broke hold, and with a mean of 310 ps the late derate alone puts
the average register at about 331.5 ps. A margin of 15 ps at that mean would
need every register and SRAM clock pin within 3.5 ps of the average late
arrival. The best layout keeps 11.9 ps (attempt 5).


The layout of run signoff-full-4 (commit 129a8c1) is that of the trial, with
an equal DEF, and ``make check-own`` on it gave the same figures. At TT the
worst insertion delay is 250.7 ps with a mean of 225.7 ps, and at FF 200.6 ps
with a mean of 178.7 ps.
