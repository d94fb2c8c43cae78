Compact derivative
==================

The derivative is release 1.1's netlist (``build/eco1/synth/cuckoo_reg.v``,
47,330 cells) laid out by the block's flow in ``build/compact`` with
``compact/settings.tcl``. Every run below was made at 8 threads, where a
run repeats exactly. A run from the floorplan to GDS takes 2 to 3 minutes on
this machine, so each idea was judged on a whole layout as well as at
placement, and a full sign-off takes about 40 minutes.

Runs compact-place-1 and compact-place-2: placement density
-----------------------------------------------------------

Run compact-place-1 was the first layout, with the settings as the plan
started them: 65% utilization, no frozen core, a placement density of 0.78
and one site of padding. The floorplan derived the outline from the 1.1
scan netlist::

    floorplan: scan cell area 8267.3 um2, SRAM area 8426.9 um2, core 202.608 x 126.630 um (25656.3 um2), utilization 65.07%, aspect 1.600

Placed timing at SS with ideal clocks missed by 54.5 ps on seven endpoints,
5.1% of the period::

    u_image.u_resampler.product_high[0][18]$_DFF_P_/D   1005.20 1059.71  -54.51 (VIOLATED)
    u_image.u_resampler.product_high[0][19]$_DFF_P_/D   1003.00 1051.62  -48.63 (VIOLATED)
    u_measure.u_centering.refl_beat_sum[17]$_DFF_P_/D    997.46 1038.78  -41.33 (VIOLATED)
    u_image.u_resampler.product_high[5][18]$_DFF_P_/D   1005.30 1028.05  -22.75 (VIOLATED)

The resampler paths are 22 levels of adder cells with short wires (1.6 to
2.1 fF a stage), so their delay is logic. The centering path has one long
net, an ``INVx1`` from ``u_binning.refl_sample[3]`` driving 16 fF at a slew
of 205 ps, below the slew limit and so left alone by the placement's
repair. The same endpoints had -2.8 ps and +189 ps in release 1.0's
placement.

A global route of the placement overflowed the adjusted capacity by 474
tracks on 473 gcell edges, all with free tracks, 365 of them on M6. The
tightest spot was over the western SRAM of pair B at (156.2, 8.0) um, where
the read pins of the reflected pairs leave their channels
(``rd_out`` lies on the lowest 36.6 um of each SRAM's pin edge). Release
1.0's placement overflowed by 630 tracks at the same place. The cell density
by region, cell area over the region's free area:

======================== =========== ========== ========== ==========
region                   free (um2)  at 0.70    at 0.78    at 0.85
======================== =========== ========== ========== ==========
north band               8,385.5     0.57       0.57       0.57
west gap                 1,052.4     0.57       0.42       0.38
gap transmitted / A      881.7       0.52       0.57       0.56
gap A / B                881.7       0.56       0.51       0.48
east gap                 1,063.1     0.59       0.63       0.63
channel, transmitted     1,117.5     0.52       0.55       0.52
channel, A               1,117.5     0.54       0.57       0.59
channel, B               1,117.5     0.52       0.58       0.63
all                      15,616.9    0.56       0.56       0.56
======================== =========== ========== ========== ==========

The mean is 0.56, far below the target, so the target binds only in small
bins, and nothing shows a region short of room. Run compact-place-2 placed
the same floorplan at 0.70 and at 0.85, with the derivative's settings and the
density alone changed, to see whether the target decides anything:

=================================== ========== ========== ==========
figure                              0.70       0.78       0.85
=================================== ========== ========== ==========
placed WNS at SS (ps)               +9.0       -54.5      +6.1
placed TNS (ps)                     0          -215.1     0
global-route overflow (tracks)      419        474        383
wire length of that route (um)      565,401    544,509    529,538
=================================== ========== ========== ==========

All three placements put the overflow at the same read pins. The target was
set to 0.85, which met the placed timing with the shortest wires. Padding
stayed at one site and no keep-out was added, because no region is above
0.63. The west gap is the least used region at 0.78 and 0.85, so the SRAM
pairs keep their even spacing rather than moving east.
``doc/images/compact_density.png`` and ``doc/images/compact_congestion.png``
(``make compact-pictures``) show the chosen placement. The open viewer's own
global route of it, drawn there, has no overflow.

Runs compact-route-1 and compact-route-2: the first routed layouts
-------------------------------------------------------------------

Run compact-route-1 routed the placement of compact-place-1. The flow's
chain rule added two ``BUFx4`` stages (placement estimate 314.0 ps), and
the routed layout read, with ``checks/clock_report.py``::

    mean register latency                          301.3 ps, -8.7 ps from 310  (310 within 10 ps at SS)
    pixel port registers, earliest                 273.4 ps (u_image.u_output_stage.refl_out_data[95]$_SDFF_PP0_/CLK)  (at least 270 ps at SS)
    insertion delay, worst                         336.0 ps  (at most 350 ps at SS)

The mean and the earliest port register kept only 1.3 and 3.4 ps to their
bounds. The sign-off drop analysis of this layout, with the grid of 1.1,
read 1.377% on VDD and 1.210% on VSS, worst at ``clkbuf_4_0_0_clk``
(34.7, 44.0 um), at 60.1 mW. That is below the 1.8% at which the plan
tightens the grid, so the grid stays. The same analysis on the placed DEF
stopped with "extraction found no routed net", because sign-off takes its
power from a routed extraction, so the first routed layout stood in for the
placed one.

Run compact-route-2 routed the two placements of compact-place-2. At 0.85
the rule added three ``BUFx4`` stages, and the routed mean read 302.9 ps,
with the worst sink at 334.6 ps and the earliest port register at 274.8 ps.
Swapping each chain stage in the routed timing, with its extraction, showed
what a stage's drive strength moves:

========================================================== ==============
change on the routed 0.85 layout                           mean (ps)
========================================================== ==============
none (three ``BUFx4``)                                     301.3
stage at the root buffer as ``BUFx2_ASAP7_75t_L``          306.7
stage at the root buffer as ``BUFx3_ASAP7_75t_L``          297.1
middle stage as ``BUFx2``, ``BUFx3``, ``BUFx4f``,          290.5 to 297.8
``BUFx5`` or an SLVT twin
========================================================== ==============

(This table's mean takes every register, ``cfg_clk``'s too, so it lies
1.6 ps under the clock check's.) The ``BUFx2`` at the root buffer adds
5.4 ps, because its weaker drive into the root buffer's input slows its
edge, and that is the fine last step that the plan asks for.

Runs compact-route-3 and compact-route-4: the delay chain
---------------------------------------------------------

Run compact-route-3 named the chain in the settings as one ``BUFx4`` and a
``BUFx2``, two stages in place of three, by mistake. The clock check failed
on that layout on the mean and on the earliest port register::

    mean register latency                          281.0 ps, -29.0 ps from 310  (310 within 10 ps at SS)
    pixel port registers, earliest                 253.0 ps (u_measure.u_framing.input_refl[115]$_SDFF_PP0_/CLK)  (at least 270 ps at SS)
    missed at SS: mean register latency, earliest pixel port register
    FAIL

Run compact-route-4 named three stages, two ``BUFx4`` and a ``BUFx2`` from
the ``clk`` pin to the tree, and passed:

=================================== ============= ============= ==============
figure at SS                        compact-      compact-      compact-
                                    route-1       route-3       route-4
=================================== ============= ============= ==============
chain, pin to tree                  2 ``BUFx4``   ``BUFx4``,    2 ``BUFx4``,
                                                  ``BUFx2``     ``BUFx2``
mean register latency (ps)          301.3         281.0         306.2
worst insertion delay (ps)          336.0         313.4         339.5
skew (ps)                           23.3          20.5          18.5
pixel-port registers (ps)           273.4 to      253.0 to      278.1 to
                                    322.3         305.3         329.7
router's setup / hold (ps)          +59.8 / +9.9  +72.1 / +5.1  +23.2 / +9.9
=================================== ============= ============= ==============

The margins of compact-route-4 are 6.2 ps to the mean's lower bound,
10.5 ps to the insertion cap and 8.1 ps to the port floor. Its settings, with the
first layout's core size fixed as the derivative's frozen core, were
committed as dc6f31a, and its layout is the one signed off below, whose
views are committed in ``views/1.3`` (commit 39e5c98).

Runs compact-signoff-1 and compact-signoff-2: sign-off
------------------------------------------------------

Run compact-signoff-1 (commit 39e5c98, ``signoff run
signoff/cuckoo_reg_compact.toml --record``) passed 29 checks and failed one::

    ERROR faults       0 of 1 items passed, 0 s
            error release_1_1_layout_die_area: fails = 'goals' is not a check that can catch a fault; see 'signoff help checks'

Sign-off's goals check cannot catch a planted fault. The floorplan check now
holds the die to the outline's die-area goal too, and the fault runs it with
the derivative's settings and limits on the planted 1.1 layout, which it
fails on ``die area 32393.3 um2, goal at most 27250`` (commit b804649,
checked alone with ``--only faults``). The row that this run wrote into
``runs/signoff.csv`` was dropped.

Run compact-signoff-2 (commit 160fdac, the same layout) is the derivative's
full sign-off with ``--record``.
It gave ``SIGNOFF PASS`` with 30 checks in 19 min 39 s at ``-j 8``, and
wrote the derivative's row of ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 276 s
    PASS  ir           2 of 2 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 1228 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 9 s
    SIGNOFF PASS cuckoo_reg-compact: 30 passed; not applicable: frozen, antenna, levels, record

================================== ===================== =====================
figure                             compact-signoff-2     1.1 (eco1-signoff-4)
================================== ===================== =====================
setup, ``func`` SS                 +29.8 ps              +39.5 ps
hold, both modes, SS / TT / FF     +26.4 / +15.4 /       +21.2 / +11.4 /
                                   +8.5 ps               +7.0 ps
die area                           27,097.2 um2          32,393.3 um2
standard-cell area                 9,201.4 um2           9,329.5 um2
wire length                        421,775 um            460,089 um
power on the workload at TT        59.8 mW               60.2 mW
static IR drop, VDD / VSS          1.39% / 1.27%         1.40% / 1.34%
mutants, all / control             28 of 30, 17 of 20    28 of 30, 17 of 20
================================== ===================== =====================

The worst setup path is the resampler product of lane 5
(``pixel_diff[5][0]`` to ``product_high[5][18]``), and the worst hold is a
pixel input register at FF (``trans_in_data[99]``). The five surviving
mutants (26, 29, 97, 100 and 103) are those of releases 1.0 and 1.1, whose
reasons stand in ``runs/bench-mutants-1.rst``, since the RTL and testbench
are 1.1's.

The own checks on the same layout (``make compact-check-own``) passed: nine
chains shifted without an error, no control output unknown after reset in the
four-state runs, SLVT 3.3% (1,909 of 57,503 cells), the ``feedback`` group at
+111.8 ps, the clock figures above, the pin tables found in the integration
notes, the views read back against this run's figures, and the floorplan and
scan check at 65.07% and 27,097.2 um2.

Not run on the derivative: the own checks of the RTL (lane counts, expected
outputs, solver unit bench), which are those of 1.1, and the expected
failures of ``make check-own-bad``, which run on release 1.0's layout.
