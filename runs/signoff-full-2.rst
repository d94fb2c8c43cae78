Second full sign-off
====================

Run: ``signoff run signoff/cuckoo_reg.toml -j 8 --record`` on the layout of
commit 77e9a6a (scan outputs gated by ``scan_en``, latency chain sized from
the tree, outline fixed at RTL freeze), 2026-12-23, about 12 minutes.
Verdict: SIGNOFF FAIL, on IR drop alone.

Result
------

::

    PASS  lock, placement, size, grid, structure, design, equiv, macros,
          parasitics, electrical, slack (36 of 36), corners, lvs, coverage,
          routing, bench, crossings, power, gatesim (24 of 24), constrained,
          clocks, exceptions, sdc, drc, mutants, rtl, goals
    FAIL  ir           1 of 2 items passed, 548 s
          fail drop/VDD: 2.2241 % (at most 2), 15.6 mV at clkbuf_1_0__f_clk (86.724, 72.09)
          note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 11 pin shapes on M9

==================================== ==========================
figure                               value
==================================== ==========================
setup slack, ``func`` SS             +41.8 ps
hold slack, worst (``func`` FF)      +9.0 ps
setup slack, ``shift`` SS            +7,287.7 ps
clock latency (mean, SS)             307.8 ps
clock skew / port skew               23.9 / 8.4 ps
clock slew                           25.5 ps
power (workload, TT)                 60.2 mW
placed cells (without fill and taps) 57,893
cell area                            9,226.3 um2
lines / branches covered             98.95% / 97.22%
mutants caught (all / control)       93.3% / 85.0%
==================================== ==========================

The gate-level runs that failed in the first full sign-off now pass on both
netlists from every start state, so power and IR drop ran.

Diagnosis
---------

The average drop was 5.3 mV and the worst 15.6 mV, at one of the top
buffers of the clock tree in the middle of the core. The M9 supply pins and
the M8 to M6 straps carry the current well; the drop builds along the M1 and
M2 rails between the M5 straps, which stood 10.8 um apart.

Fix
---

The M5 straps were halved in pitch to 5.4 um (commit 1cf9460). A run of
``--only power,ir`` on the rebuilt layout read:

========= ========= =========
rail      before    after
========= ========= =========
VDD       2.22%     1.40%
VSS       within    1.34%
========= ========= =========

Routing stayed clean, with no violations after detailed route.
