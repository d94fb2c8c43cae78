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
