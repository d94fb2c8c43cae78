1.0 GHz grade
=============

The grade is release 1.1's layout closed again at a 1.000 ns core clock by
the timing ECO in ``grade/``, which starts from the routed 1.1 database and
its extracted parasitics. All stages ran at 8 threads, and the timing
sessions that they start at 2 threads each. Slack below is at SS in
``func`` unless a line says otherwise. "ECO timing" is the router's
extraction timed in the ECO's own sessions, which reads setup about 5 ps
worse than sign-off.

Before the ECO
--------------

Timed at 1.000 ns, release 1.1 misses setup at SS on 30 endpoints. Hold does
not depend on the period and is that of 1.1.

===================== ========= ================================================= =====================
class                 endpoints worst path                                        worst (ECO timing)
===================== ========= ================================================= =====================
resampler product     15        ``diff_fraction[3][1]`` to ``product_low[3][20]`` -32.6 ps
other resampler paths 8         ``lane_shear[0]`` to ``lane_fraction[5][6]``      -20.1 ps
peak finder           3         ``remainder[3]`` to ``remainder[15]``             -32.2 ps
ports                 4         ``fit_ready`` to ``u_register_file.drop_count``   -17.7 ps
SRAM read             0
``feedback`` group    0         ``u_solver.term00[0]`` to ``p00[23]``             +32.0 ps
===================== ========= ================================================= =====================

The class table and the report lines come from ``build/grade/layout/swap.rpt``;
its worst path in a separate session (``grade/timing.tcl``) reads::

    func SS setup -32.1 ps, 30 failing; hold 21.7 ps, 0 below +5 ps
    func TT setup 95.7 ps, 0 failing; hold 11.8 ps, 0 below +5 ps
    func FF setup 158.1 ps, 0 failing; hold 7.3 ps, 0 below +5 ps

The worst path in the swap stage's own session (three corners loaded) runs
through 24 cells of the resampler's product, 14 of them LVT full adders and
6 SLVT inverters::

    Startpoint: u_image.u_resampler.diff_fraction[3][1]$_DFF_P_
    Endpoint: u_image.u_resampler.product_low[3][20]$_DFF_P_
                          332.4  332.4   clock network delay (propagated)
         3    1.8   35.1   71.7  404.1 v u_image.u_resampler.diff_fraction[3][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    11.6    0.0 1303.2 ^ u_image.u_resampler.product_low[3][20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          288.0 1288.0   clock network delay (propagated)
                          -32.0 1256.0   clock uncertainty
                           36.9 1292.9   clock reconvergence pessimism
                          -22.2 1270.7   library setup time
                                 -32.6   slack (VIOLATED)

The views' read-back of release 1.1 timed at 1.000 ns gave -27.2 ps at SS
flat, so sign-off would have read the 1.1 layout some 5 ps better than the
ECO's timing does. The fault ``release_1_1_layout_at_1ghz`` of the grade's
configuration gives that layout as the grade's, and sign-off's ``slack``
fails on it.

Swaps
-----

Each round swapped the LVT cells of every path under +8 ps, the largest
stage delay first and cells with under 20 ps of hold slack through them
last, and then timed hold in both modes at SS, TT and FF in sessions of
their own. No clock-tree cell was swapped.

===== =============== ======= ======================= ==================== =========================
round paths under +8  swapped SLVT of the cells       worst setup at SS    hold func / shift at FF
===== =============== ======= ======================= ==================== =========================
0     51              0       2,076 of 58,961 (3.52%) -32.1 ps             +7.3 / +7.3 ps
1     51              66      2,142 (3.63%)           -18.8 ps, 5 failing  +7.3 / +7.3 ps
2     12              5       2,147 (3.64%)           -18.8 ps, 4 failing  +7.3 / +7.3 ps
3     11              2       2,149 (3.64%)           -18.8 ps, 4 failing  +7.3 / +7.3 ps
===== =============== ======= ======================= ==================== =========================

The swaps closed the resampler product, the peak finder and the ports. The
lane 5 paths from ``lane_shear`` to ``lane_fraction[5]`` and ``lane_carry[5]``
stayed at -18.8 ps, because synthesis had made every cell on them SLVT
already: a chain of about 24 full adders behind a launching register that drives
12 to 14 loads (8.7 fF and 79 ps of clock-to-output on
``lane_shear[0]``). The stage therefore swapped six capturing registers
whose own paths keep 12 ps of hold, and split nine nets of those paths,
each with the loads that have 25 ps of setup to spare moved behind a new
``BUFx2_ASAP7_75t_SL`` in a free site:

======================= ======================= =======================
net                     loads moved             buffer
======================= ======================= =======================
``_006126_``            9 of 12                 ``split_buffer11694``
``_006088_``            6 of 7                  ``split_buffer11695``
``net2096``             3 of 4                  ``split_buffer11696``
``_014066_``            6 of 9                  ``split_buffer11697``
``net2135``             6 of 7                  ``split_buffer11698``
``_006125_``            6 of 8                  ``split_buffer11699``
``_006127_``            10 of 13                ``split_buffer11700``
``_006128_``            12 of 14                ``split_buffer11701``
``net3404``             5 of 6                  ``split_buffer11702``
======================= ======================= =======================

``doc/images/grade.png`` shows where they lie. In all, 79 cells took their SLVT twin (``build/grade/layout/swapped_cells.txt``)
and 9 buffers were added. No cell was resized to another footprint. No path
was left that needed a larger cell in place, so none was made. The stage
ended at +2.5 ps at SS with the new nets unextracted.

Hold
----

``grade/hold.tcl`` found no endpoint below +5 ps at any corner in either
mode, so it added no buffer::

    func before repair: hold slow 20.8 ps (0 below +5), typical 11.8 ps (0 below +5), fast 7.4 ps (0 below +5); setup at SS 2.5 ps
    shift before repair: hold slow 19.8 ps (0 below +5), typical 11.8 ps (0 below +5), fast 7.4 ps (0 below +5); setup at SS 7246.0 ps

Route and the gate before fill
------------------------------

The detailed route finished in one attempt with no violation. The gate
``grade/timing_gate.py`` then read the extracted route in both modes at
three corners, and the clock check ran on it (``build/grade/layout/route_check``):

====== ====== ================== ================== ===============================
mode   corner setup (ECO timing) hold (ECO timing)  hold, release 1.1 (ECO timing)
====== ====== ================== ================== ===============================
func   SS     +2.1 ps            +20.0 ps           +21.7 ps
func   TT     +112.0 ps          +11.9 ps           +11.8 ps
func   FF     +166.0 ps          +7.2 ps            +7.3 ps
shift  SS     +7,246.4 ps        +18.9 ps           +19.8 ps
shift  TT     +7,450.1 ps        +11.9 ps           +11.8 ps
shift  FF     +7,568.3 ps        +7.2 ps            +7.3 ps
====== ====== ================== ================== ===============================

The clock check at SS gave 338.0 ps of worst insertion, 19.5 ps of skew, a
308.1 ps mean and pixel-port registers from 280.5 to 331.1 ps, as on 1.1.
The ECO rerouted 38 nets: the 9 new nets of the split buffers, the 9 start
nets whose loads moved, and 20 neighbours (``grade/rerouted_nets.py``). One
clock net is among them, ``clknet_leaf_380_clk``, and the clock figures
above include its new wires. ``grade-route-check-bad`` shows the gate
failing on release 1.1's layout at 1.000 ns (``func SS -32.1 miss``).

Sign-off
--------

Run grade-signoff-1 (commit 78c039f, ``make grade-signoff`` at 8 threads,
20.5 minutes) passed 31 checks and failed ``record`` only, because
``runs/signoff.csv`` had no row for the grade yet. The row was written by
run grade-record, a run of its own with ``--record`` on the same layout.

======================================== =================== ===================
figure                                   release 1.1         grade
======================================== =================== ===================
period of ``clk``                        1.0667 ns           1.000 ns
setup, ``func`` SS / TT / FF             +39.5 / +164.9 /    +6.0 / +113.4 /
                                         +226.6 ps           +167.3 ps
hold, ``func`` SS / TT / FF              +21.2 / +11.4 /     +19.6 / +11.4 /
                                         +7.0 ps             +6.9 ps
hold, ``shift`` SS / TT / FF             +21.1 / +11.4 /     +19.6 / +11.4 /
                                         +7.0 ps             +6.9 ps
setup, ``shift`` SS                      +7,256.2 ps         +7,255.8 ps
``feedback`` group at SS (own check)     +98.7 ps            +32.0 ps
power on the workload at TT              60.2 mW             62.7 mW (+4.2%)
of it: clock network / leakage           4.76 / 0.861 mW     5.08 / 0.862 mW
static IR drop, VDD / VSS                1.40% / 1.34%       1.48% / 1.41%
SLVT share (own check)                   3.5%                3.7% (2,164 of
                                                             58,970)
placed cells                             58,961              58,970
cells added / resized / moved            n/a                 9 / 79 / 0
nets rerouted (sign-off)                 n/a                 38
clock insertion, skew at SS (own check)  338.1 / 19.5 ps     338.1 / 19.5 ps
pixel-port registers at SS (own check)   280.5 to 331.2 ps   280.5 to 331.2 ps
latency, pixels per cycle                312, 8              312, 8
======================================== =================== ===================

The worst setup path of the grade is ``lane_position[3]`` to
``lane_fraction[5][7]`` at +6.0 ps, and its worst hold path
``lane_fraction[5][6]`` (a swapped capturing register) to the scan input of
``clipped_fraction[5][2]`` at +6.9 ps at FF. Power rose by 4.2%: the
clock-scaled parts grew by the period ratio, and the leakage of the 88 new
SLVT cells is 0.001 mW. The abstract ``views/1.2/cuckoo_reg.lef`` is
identical to release 1.0's.

Register-port phases
--------------------

At 1.000 ns ``cfg_clk`` is five ``clk`` periods, so a run meets one phase,
(410 + 913 x seed) mod 1000 ps after a rising ``clk`` edge. The 12 runs of
the design file meet 12 phases. ``make grade-phases`` runs the seven tests
whose checks depend on where the ``cfg_clk`` edges fall (``registers``,
``port_reset``, ``core_reset``, ``configuration``, ``fit_queue``,
``workload``, ``p_bound``) at 16 more phases, 0 to 937 ps in steps of
62.5 ps, the first seed from 13 up that meets each: 112 runs, with 27
distinct phases in all and no gap wider than 63 ps. 111 pass. The
``fit_queue`` run at phase 0 (seed 430) is a listed miss: with every
``cfg_clk`` edge on a ``clk`` edge the testbench takes each access cycle as
uncertain by one cycle and never aims a ``FIT_OFFSET`` read at a record
edge, so it stops on its three aim messages. No output of the design
differed, but that case is unchecked at phase 0.

Trials and what failed
----------------------

- The first swap stage swapped LVT cells only and stopped at -19.2 ps on
  the lane 5 paths, whose cells were all SLVT. The split of nets was added.
- Its first split missed the launching register's net, because a path that
  starts at a register's output has no point for the clock pin, so the
  stage list began one cell late. The stage now counts that output as a
  stage of no delay.
- Trial grade-trial-1 (its routed gate read +2.2 ps of setup and +10.1 ps
  of hold at FF) ran hold repair although no endpoint was below
  +5 ps, and the repair added 176 buffers (163 in ``func``, 13 in
  ``shift``) to pad hold that already met the margin. The repair now runs
  only where an endpoint is below the margin, and the grade has no hold
  buffer.
- ``--release`` together with ``--record`` was refused by sign-off, so the
  record was written by a run of its own.

Not checked or open
-------------------

- Setup at SS keeps +6.0 ps at sign-off, on the lane 5 paths of the
  resampler. The ECO has no further move on them short of rebuilding their
  adder chain.
- The clock margin to the 350 ps cap is still 11.9 ps, as in 1.1.
- The timing models cover ``func`` mode only, and the SRAM figures are
  estimates from its typical view, as in 1.0 and 1.1.
- The ``fit_queue`` aimed reads are not run at phase 0.
