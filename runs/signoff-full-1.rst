First full sign-off
===================

Run: ``signoff run signoff/cuckoo_reg.toml -j 8`` on the routed layout of
commit 523b57a (the flow of that commit on the RTL of d3ff021), 2026-12-22,
about 12 minutes. Verdict: SIGNOFF FAIL.

Result
------

::

    PASS  placement, size, structure, grid, design, crossings, equiv, parasitics,
          macros, electrical, slack (36 of 36), corners, lvs, coverage, bench,
          routing, constrained, exceptions, clocks (16 of 16), sdc, rtl, drc,
          mutants, goals
    FAIL  gatesim      12 of 24 items passed
          fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones:
          BENCH FAIL, after: MISMATCH at 5.331 ns: cycle 4 scan_out 111111111 in functional mode
    ERROR power, ir    the workload fails on the final netlist (the same mismatch)
    ERROR record       runs/signoff.csv has no row for cuckoo_reg

==================================== ==========================
figure                               value
==================================== ==========================
setup slack, ``func`` SS             +52.3 ps
hold slack, worst (``func`` FF)      +8.0 ps
clock latency (mean, SS)             228.7 ps
clock skew                           27.7 ps
port skew                            8.9 ps
clock slew                           24.4 ps
lines / branches covered             98.95% / 97.22%
mutants caught (all / control)       93.3% / 85.0%
synthesized cells                    47,350
placed cells (final, without fill)   57,089
cell area / SRAM area                9,170.7 / 8,426.9 um2
core                                 222.048 x 138.780 um
wire length                          452,519 um
routing and DRC violations           0 (26,976 stock markers)
==================================== ==========================

Diagnosis
---------

The bench checks that ``scan_out`` is 0 in functional mode, because the RTL
ties it low. In the stitched netlist each ``scan_out`` is the inverted output
of the chain's last flop, which is neither 0 nor reset. The synthesized
netlist passes every run; the final netlist fails every run from every start
state. Power and IR drop need the workload to pass on the final netlist, so
they did not run.

Fix
---

Each chain's end now reaches ``scan_out`` through an AND gate with
``scan_en``, so the port is 0 in ``func`` mode as in the RTL, and never
unknown after reset. The four-state check had shown the same fault from the
other side: ``scan_out`` unknown for 321 cycles after reset on the routed
netlist.

Not checked in this run: static IR drop and power (blocked as above), the
clock latency window shared with the neighbouring blocks (an own check, which
fails at a mean of 228.7 ps against 310 ps).
