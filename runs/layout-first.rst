First layouts of the full design
================================

Runs of ``make gds`` (8 threads) on the RTL of commit 608d3f1 and its
successors, 2026-12-22, each followed by a partial sign-off
(``--only crossings,macros,grid,routing,slack,clocks,electrical``).

Synthesis and floorplan
-----------------------

The first synthesis of the full design at ``LAG_COUNT`` = 9 gave 48,477 cells
(7,486.6 um2, 11,924 registers, 23 clock gates, SLVT 3.8%). After the register
trims of the solver it gave 47,350 cells (7,378 um2). The scan netlist's cell
area of 8,232 um2 and the SRAMs' 8,427 um2 set the core at 222.048 by
138.780 um (54.06%, 1.600:1).

After detailed placement the design held 49,931 standard cells beside 5,652
tap cells and the six SRAMs. The correlator lanes are the only part that
``LAG_COUNT`` sizes: the measurement path synthesized to 13,585 cells at 7
lanes, 15,468 at 9 and 17,618 at 11, so the placed count would be about 48,000
at 7 and 52,000 at 11. Nine lanes is nearest to 50,000 and is kept.

Failures and fixes
------------------

=========================================== ============================================= ==========================
failure                                     cause                                         fix
=========================================== ============================================= ==========================
SRAM clock pins on gated leaves             a leaf counted as ungated unless an ICG drove  the walk back to ``clk``
                                            it directly                                    may pass no ``GCLK`` pin
crossings: ``rst_n`` and ``cfg_rst_n``      synthesis folded the test-mode bypass into     the bypass is an
reach ``cfg_ack`` and ``cfg_rdata``         an OA222 with a consensus term, so case        instantiated AO22 cell
                                            analysis could not cut the pin                 (commit d3ff021)
electrical: 290 ports without a buffer      no port buffering                              ``buffer_ports`` before
                                                                                           repair
slack: hold in ``shift``, -48.6 ps from     hold repaired only in ``func``, where the      a hold repair in ``shift``
``scan_in[7]``                              scan inputs have no hold check                 after global route
clocks: clock-pin slew 78 to 80 ps at TT    leaves of up to 14 sinks, and the SRAM clock   leaves of at most 16 sinks
(limit 60) on 18 to 23 pins                 pin (25 fF) on ordinary leaves                 within 20 um; a BUFx8 for
                                                                                           each SRAM
equivalence: NOT EQUIVALENT                 the RTL changed while synthesis ran            synthesis copies the RTL
                                                                                           and the check reads the
                                                                                           copy
=========================================== ============================================= ==========================

Figures
-------

=============================== ============ ============ ============
figure                          first layout after fixes  last layout
=============================== ============ ============ ============
setup slack, SS (ps)            +58.1        +33.1        +46.1
hold slack (ps)                 +4.9         +9.2         +7.3
clock latency at SS (ps)        244 to 258   244 to 253   243 to 257
clock skew at SS (ps)           14.4         8.3          14.7
routing violations              0            0            0
=============================== ============ ============ ============

The flow's own figures read the slow and fast corners in one session and are
only a guide; the sign-off figures are in ``signoff-full-1.rst``.

Not checked in these runs: power, IR drop, gate-level simulation, DRC and LVS.
The clock latency window that the neighbouring blocks share (310 ps mean at SS)
was not met, since the tree was not built to it yet.
