Releases
========

Release 1.0 of ``cuckoo_reg`` is the block laid out by its own flow at
937.5 MHz from the RTL frozen at commit bef99f2. Every later release is
either an ECO on the routed database of an earlier one or a new layout of
release 1.1's netlist, and the frozen design's RTL and scripts stay as they
are, so that make rebuilds every release from one checkout. Each release is
named by its commit on the main branch and has its own sign-off
configuration, committed views and release record.

======= ======= ============================== ==================================== ==============
release commit  made from                      sign-off configuration               views
======= ======= ============================== ==================================== ==============
1.0     2fa969a RTL frozen at bef99f2          ``signoff/cuckoo_reg.toml``          ``views/``
1.1     127cce7 routed database of 1.0         ``signoff/cuckoo_reg_eco1.toml``     ``views/1.1``
1.2     7f2a6f4 routed database of 1.1         ``signoff/cuckoo_reg_1ghz.toml``     ``views/1.2``
1.3     d412485 netlist of 1.1, new layout     ``signoff/cuckoo_reg_compact.toml``  ``views/1.3``
1.4     773349e netlist of 1.1, global         ``signoff/cuckoo_reg_spares.toml``   ``views/1.4``
                placement of 1.3
1.5     2eed6d8 routed database of 1.4         ``signoff/cuckoo_reg_eco2.toml``     ``views/1.5``
1.6     n/a     netlist of 1.5 with the power  ``signoff/cuckoo_reg_power.toml``    ``views/1.6``
                patch, new layout
======= ======= ============================== ==================================== ==============

Figures that involve the SRAMs rest on their typical-only timing view and
their stated power, and are estimates. In the target tables, "own" marks the
project's own checks on the release's layout, which each section names.

Release 1.6, power recovery (not yet released)
----------------------------------------------

.. image:: images/power.png
   :width: 600

Release 1.6 lays release 1.5's function out again for lower power, in 1.5's
place at the chip. The RTL change is the patch ``eco/power.patch``, applied
after ECO 1's and ECO 2's to a copy in ``build/power``, which puts clock
gates on the register groups that hold in most cycles of the sustained
stream (79 gates against 1.5's 23). The layout is the spare layout's flow
from the floorplan on, with 1.5's pins, a tree of wider leaves, the scan
chains stitched by clock leaf, the delay chain sized on the routed tree and
a power recovery stage (``power/settings.tcl``). The specification's section
"Power recovery (release 1.6)" describes the change, the analysis of 1.5's
power is ``runs/power-analysis.rst``, and the record of the layout runs is
``runs/power.rst``.

Sign-off
~~~~~~~~

The power layout is signed off in its own configuration: ``signoff run
signoff/cuckoo_reg_power.toml`` gave ``SIGNOFF PASS`` with 31 checks (run
power-signoff-5, commit 7a91d6a), and ``make power-check-own`` passed every
own check (run power-check-own-1), with ``make power-check-bad`` failing as it
must. ``.ci/run`` passed on a clean clone of e3385c0 in 21 min 6 s beside
other runs (run ci-1.6-1), and of ec4fb7c in 18 min 3 s (run ci-1.6-2), and of
b5c2272 and c75b068 in 19 min 24 s and 19 min 35 s beside a sign-off run (runs
ci-1.6-3 and ci-1.6-4). The release itself, one uninterrupted ``make signoff``
of all seven configurations on a clean clone and the ``--release`` run, has
not been made. A clean clone of commit b5c2272 signed off releases 1.0 to 1.5
again with every own check passing and was stopped before the power layout's
sign-off (run release-1.6-a, ``runs/release-1.6-a.rst``).

Targets
~~~~~~~

The targets and their measured figures stand in the README's table, from
runs power-signoff-5, power-check-own-1, power-whole-1 and ci-1.6-2.

Open items
~~~~~~~~~~

- The release run (clean-clone ``make signoff`` and ``--release``) has not
  been made whole: run release-1.6-a stopped after six of seven
  configurations, and the whole run takes about five and a half hours here.
- No equivalence proof covers the patch against 1.5's RTL: every attempt
  ended undecided, the last two (runs eq-power-1 and eq-power-2,
  ``runs/power.rst``) because the patch adds registers, so the patch rests
  on the sign-off bench, the 13 runs of 1.5's regression and the assertion
  ``reset_settles``.
- Sign-off's faults cannot target its goals check, so the fault that reads
  1.5's layout as 1.6's is caught by equivalence, and the power goal's catch
  of 1.5's layout is run power-baseline-1 (32.49 mW against 29.24 mW), as
  ``signoff/pending`` says.
- The tree's routed balance was undone in every run on the patched netlist,
  and the skew at SS is 35.2 ps against 1.5's 28.3 ps.
- The recovery made clock-to-output delays up to about 100 ps later at SS,
  within the port budgets, and the timing models move by more than 5 ps in
  3,056 values at SS (integration notes, "Power recovery (release 1.6)").
- Mutants 27, 96, 101 and 103 survive. The same statements left survivors in
  1.5's draw (``later_mask``, the kept means' load, ``gain_error_sat`` and
  ``read_now``).

Release 1.5, ECO 2
------------------

.. image:: images/eco2.png
   :width: 600

ECO 2 adds ``CONTROL`` bit 4 (``SWATH_LINES``), with which a fit record's
line number counts from the swath start, as a metal-only change on release
1.4's routed database. The RTL, model and bench change is the patch
``eco/eco2.patch``, applied after ECO 1's to a copy in ``build/eco2``, and
specified in the interface specification's section "Line numbers from the
swath start". The gate-level patch is written by hand against 1.4's netlist
as a mapping table (``eco/eco2_edit.tcl``) and takes 11 gates and 2 flops of
spare clusters 16 and 17 (green above, listed in ``eco/eco2_spares.csv``).
Only the 31 touched nets are routed, on M2 to M5 (yellow), with every other
net held, so that the cells, the clock tree and the wires from V5 upward stay
1.4's. Its sign-off configuration is ``signoff/cuckoo_reg_eco2.toml``, its
views are committed in ``views/1.5`` with an abstract identical to 1.4's, and
the record is ``runs/eco2.rst`` (``eco/README.rst`` lists the files).

Sign-off
~~~~~~~~

Release 1.5 is signed off. On a clean clone, ``make signoff`` gave
``SIGNOFF PASS`` under all six configurations with every own check passing,
and ``signoff run signoff/cuckoo_reg_eco2.toml --release`` passed on that
build (``runs/release-1.5.rst``). That run went in two parts. It stopped at
ECO 2's sign-off, whose make rule lacked the patched design file and
synthesis, and after the rule's fix (commit 2eed6d8) the remaining steps ran
on the same build. Layouts, netlists and views of 1.0 to 1.4 came out
byte-identical to release 1.4's build, and ECO 2's to those of run
eco2-signoff-2.

ECO 2 was first signed off on its own build. Its full run eco2-signoff-2 gave
``SIGNOFF PASS`` with 31 checks under ``signoff/cuckoo_reg_eco2.toml``,
including the frozen base layers, clock tree, pins and layers V5 to M9 of
1.4 (14 of 14 items), the goals of no cell added, removed or moved and at most
36 rerouted nets (31), and both faults, and wrote its row of
``runs/signoff.csv``. The project's own checks, the spare check with the
table of used spares and the clock net listing passed on its layout (``make
eco2-check-own``), with their expected failures (``make eco2-check-bad``).
The patched copy's bench passes the sign-off bench, coverage and mutant bars
and all thirteen runs of ``make eco2-regression``. ``make signoff`` ends
with ECO 2, and ``.ci/run`` passed on a clean clone of the release commit
2eed6d8 with an empty HOME in 22 min 22 s (run ci-1.5-3), ECO 2's bench,
checks and model comparison included.

Targets
~~~~~~~

The figures are those of the ECO's layout, from its full sign-off (run
eco2-signoff-2, layout of commit 3424a84) and from ``make eco2-check-own``
("own"), beside release 1.4's (run spares-signoff-1 and ``make
spares-check-own``). Every limit is that of
``signoff/cuckoo_reg_eco2.limits.toml``. Release 1.5's clean-clone sign-off
gave the same figures (``runs/release-1.5.rst``).

=================================== ====================== ===================== ===================== ==================
target                              limit                  1.5 (ECO 2)           1.4                   run (ECO 2)
=================================== ====================== ===================== ===================== ==================
die area                            at most 27,250 um2     27,097.2 um2          27,097.2 um2          eco2-signoff-2
cells added, removed, moved         0                      0, 0, 0               n/a                   eco2-signoff-2
base layers, clock tree, ports,     those of 1.4           no change             n/a                   eco2-signoff-2,
pins, pin order, outline                                                                               frozen
wires, vias, fill of V5 to M9       those of 1.4           no change; M6 and M7  n/a                   eco2-signoff-2,
                                                           88,108 and 33,272 um                        frozen
rerouted nets                       at most 36             31                    n/a                   eco2-signoff-2
patch                               about 30 to 35 gates,  11 gates, 2 flops     n/a                   own, spare check
                                    2 flops, north band    (clusters 16, 17)
equivalence                         final netlist to the   equal                 equal to 1.1's        eco2-signoff-2
                                    patched RTL
setup, ``func`` SS with OCV         at least 0 at          +83.2 ps              +83.2 ps              eco2-signoff-2
                                    1.0667 ns
hold at SS, TT and FF, both modes   at least 0             +20.4, +13.4, +7.0 ps +20.4, +13.4, +7.0 ps eco2-signoff-2
``feedback`` group at SS            non-negative slack     +80.9 ps              +80.9 ps              own
clock insertion delay at SS         at most 350 ps         346.4 ps              346.4 ps              own
clock skew at SS                    within 80 ps           28.3 ps               28.3 ps               own
mean register latency at SS         310 ps within 10 ps    308.4 ps              308.4 ps              own
pixel-port registers at SS          270 to 350 ps          279.8 to 335.8 ps     279.8 to 335.8 ps     own
clock nets rerouted                 listed                 none                  n/a                   own
SLVT share                          at most 28%            5.2%                  5.2%                  own
static IR drop                      at most 2% per rail    1.42% VDD             1.42% VDD             eco2-signoff-2
latency, both channels              at most 320 cycles     312 cycles, equal     312 cycles, equal     eco2-signoff-2
throughput                          8 pixels a channel a   8                     8                     eco2-signoff-2
                                    cycle
abstract of the views               that of 1.4            byte-identical        n/a                   eco2-signoff-2,
                                                                                                       rebuilt
timing models against 1.4's         same arcs, each value  2.2, 1.4, 1.0 ps at   n/a                   eco2-models-1
                                    within 5 ps (own)      SS, TT, FF
DRC, LVS                            clean                  clean                 clean                 eco2-signoff-2
power on the workload at TT         reported               60.6 mW               60.6 mW               eco2-signoff-2
CI                                  about 20 minutes       19 min 50 s           19 min 50 s           ci-1.5-4
=================================== ====================== ===================== ===================== ==================

Open items
~~~~~~~~~~

* Release 1.5's ``make signoff`` did not run whole in one command: the run
  on a clean clone of eaba74a stopped at ECO 2's sign-off on a missing make
  prerequisite, and the remaining three steps ran on the same build after
  the fix (commit 2eed6d8). A single uninterrupted run at 2eed6d8 has not
  been made.
* ECO 2's route leaves four dead ends: the M5 landings of old V5 vias of the
  reset and acceptance nets whose branches were removed, 0.13 to 0.16 um
  long. The router dropped 11 minimum-area patches of gained nets where new
  branches land. No other existing wire of a touched net moved
  (``runs/eco2.rst``).
* The patch uses 11 gates where the plan estimated 30 to 35, because it
  gates ``current_line``'s shared load select rather than each data bit. The
  16-bit wrap of the line number is checked by the model's self-test only,
  the timed ``CONTROL`` writes of ``swath_lines`` hold at one ``cfg_clk``
  phase and period, and the ``SAMPLE_SHIFT`` half of a write timed at a swath
  start cannot be seen, since that line is means-only.

Release 1.4, spare cells
------------------------

.. image:: images/spares.png
   :width: 400

Release 1.4 is release 1.3 laid out again by the block's flow with 39
clusters of spare cells in the base layers (yellow above), so that a later
logic change can be made in metal alone. Its function, netlist, testbench,
outline, pins, pin order, limits and interface latency are those of 1.3, and
the chip takes it in 1.3's place with an identical abstract. A cluster holds
two ``SDFHx1`` scan flops and 17 gates (inverters, NAND2, NOR2, AOI22, OAI22,
AND2, OR2, XOR2, a buffer and a tie-low cell), enough to wrap its two flops
with an enable and a clear and leave ten gates for the change. The clusters
stand on a grid found from the floorplan's regions, three rows of six in the
north band and three in each strip beside the SRAMs, so that every site lies
within 24.3 um of one. They are created right after global placement, fixed,
with inputs tied and outputs open, and the flops stand on ungated clock
leaves and in the scan chains.

The layout runs in ``build/spares`` from the derivative's global placement
(``spares/settings.tcl``, ``spares/spares.mk``, ``runs/spares.rst``), its
delay chain was sized again from its own routed mean (308.4 ps), and the
cells are listed in ``spares/spare_cells.csv``. Its sign-off configuration is
``signoff/cuckoo_reg_spares.toml``, with its locked limits in
``signoff/cuckoo_reg_spares.limits.toml``, and its views are committed in
``views/1.4``. The picture is drawn by ``make spares-pictures``, and the way
a metal-only change is to be made on 1.4 is given in the integration notes,
section "Making a metal-only change". Releases 1.0 to 1.3 rebuild with
identical netlists, DEFs and views after the flow gained the spare step
(``runs/rebuild-spares.rst``).

Sign-off
~~~~~~~~

Release 1.4 is signed off. Its full run spares-signoff-1 gave ``SIGNOFF
PASS`` with 31 checks under ``signoff/cuckoo_reg_spares.toml``, including the
frozen ports, pins, pin order and outline of 1.3 and the fault that plants
the 1.1 layout in its place, and wrote its row of ``runs/signoff.csv``. The
project's own checks and the spare check passed on its layout (``make
spares-check-own``), and the spare check fails on a layout with a floating
spare input, a missing cluster and a spare flop out of its chain (``make
spares-check-bad``). On a clean clone of release 1.4, ``make signoff``
rebuilt all five layouts and gave ``SIGNOFF PASS`` under all five
configurations with every own check passing, and ``signoff run
signoff/cuckoo_reg_spares.toml --release`` passed on that build
(``runs/release-1.4.rst``).

Targets
~~~~~~~

The figures are those of the spare layout, from its full sign-off (run
spares-signoff-1, layout of commit 96569ec) and from the project's own checks
on the same layout (``make spares-check-own``, "own"), beside release 1.3's
(run compact-signoff-2 and ``make compact-check-own``). Every limit is that
of the derivative.

=================================== ====================== ===================== ===================== ==================
target                              limit                  1.4                   1.3                   run (1.4)
=================================== ====================== ===================== ===================== ==================
die area                            at most 27,250 um2     27,097.2 um2          27,097.2 um2          spares-signoff-1
outline, pins, pin order, ports     those of 1.3           no change             n/a                   spares-signoff-1,
                                                                                                       frozen
spare clusters                      39 of 19 cells         39, 741 cells,        none                  own, spare check
                                                           89.3 um2
spare distances                     30 um to every site,   24.30 um, 38.07 um    n/a                   own, spare check
                                    40 um to a second
                                    cluster in the north
                                    band
starting utilization                printed with and       65.05% without,       65.07%                spare step,
                                    without spares         65.40% with                                 spares-place-1
setup, ``func`` SS with OCV         at least 0 at          +83.2 ps              +29.8 ps              spares-signoff-1
                                    1.0667 ns
hold at SS, TT and FF, both modes   at least 0             +20.4, +13.4, +7.0 ps +26.4, +15.4, +8.5 ps spares-signoff-1
hold in the flow's routed timing    at least +5 ps         +7.6 ps               +9.9 ps               flow, final.rpt
``feedback`` group at SS            non-negative slack     +80.9 ps              +111.8 ps             own
clock insertion delay at SS         at most 350 ps         346.4 ps              339.5 ps              own
clock skew at SS                    within 80 ps           28.3 ps               18.5 ps               own
mean register latency at SS         310 ps within 10 ps    308.4 ps              306.2 ps              own
                                    (aim within 5 ps)
pixel-port registers at SS          270 to 350 ps          279.8 to 335.8 ps     278.1 to 329.7 ps     own
SLVT share                          at most 28%            5.2% of 59,256 cells  3.3% of 57,503 cells  own
static IR drop                      at most 2% per rail    1.42% VDD, 1.26% VSS  1.39% VDD, 1.27% VSS  spares-signoff-1
scan chains                         9, with the spares,    7 x 1,476, 1,471, 81  7 x 1,467, 1,460, 77  own
                                    balanced; shift
                                    through every chain
equivalence                         placed and final       equal (CI, equiv)     equal                 spares-ci,
                                    netlists to 1.1's RTL                                              spares-signoff-1
latency, both channels              at most 320 cycles,    312 cycles, equal     312 cycles, equal     spares-signoff-1
                                    equal
DRC, LVS                            clean                  clean                 clean                 spares-signoff-1
power on the workload at TT         reported               60.6 mW               59.8 mW               spares-signoff-1
CI                                  about 20 minutes       19 min 50 s           21 min 5 s            ci-1.4, release-1.3
=================================== ====================== ===================== ===================== ==================

Open items
~~~~~~~~~~

* Release 1.4's clock keeps only 3.6 ps between its worst insertion delay
  (346.4 ps, the clock pins of reflected pair A) and the 350 ps cap at SS.
  The tree that the builder made with the spares spreads wider than 1.3's
  (skew 28.3 against 18.5 ps), its routed balance found no better round, and
  leaves capped at 14 or 12 sinks made it worse (``runs/spares.rst``). A
  later metal-only change that reroutes clock wires must rerun the clock
  check.
* Release 1.4 draws 0.7 mW more than 1.3, not the 0.1 mW of the spare flops'
  clock pins. The rest comes from the chain's fourth stage, the different
  tree and 1,125 more hold buffers.
* The north band's second-cluster distance keeps 1.9 um to its 40 um limit,
  at the band's north-west corner.
* A delay chain of three SLVT ``BUFx4`` routed 11 ps above its placement
  estimate, where every other chain came under it. The cause was not traced,
  and the chain was not used.
* Sign-off's drop analysis needs a routed extraction, and the spare layout's
  first analysed layout was its final one.

Release 1.3, the compact derivative
-----------------------------------

.. image:: images/compact.png
   :width: 400

The derivative is release 1.1's function, netlist and testbench at
937.5 MHz on an outline of 65% starting utilization, for the chip that
carries eight slices. It is a new layout by the block's own flow, run in
``build/compact`` with its own settings (``compact/settings.tcl``,
``compact/compact.mk``, ``runs/compact.rst``). It has a core of 202.608 by
126.630 um (469 rows) and a die of 27,097.2 um2 against 32,393.3 um2, the
SRAM row and its channels of 1.0 on the narrower core, a placement density
of 0.85 chosen from its first placements, and a clock delay chain sized from
its own routed mean, whose last stage is a ``BUFx2`` to bring the mean
register latency to 306.2 ps. The pins keep their sides, and their new
positions are given in the integration notes, section "Compact derivative
(release 1.3)". The layout above is drawn by ``make compact-pictures``, with
the placement's density and congestion in ``doc/images/compact_density.png``
and ``doc/images/compact_congestion.png``. Its sign-off configuration is
``signoff/cuckoo_reg_compact.toml``, with the locked limits in
``signoff/cuckoo_reg_compact.limits.toml``, and its views are committed in
``views/1.3``. Releases 1.0, 1.1 and 1.2 rebuild with identical netlists,
DEFs and views after the flow gained the second outline
(``runs/rebuild-compact.rst``).

Sign-off
~~~~~~~~

The compact derivative is signed off. Its full run compact-signoff-2 gave
``SIGNOFF PASS`` with 30 checks under ``signoff/cuckoo_reg_compact.toml``,
including the die-area goal (27,097 um2) and the fault that plants the 1.1
layout in its place, and wrote its row of ``runs/signoff.csv``. The
project's own checks passed on its layout (``make compact-check-own``), and
the clock check now bounds the mean register latency on every layout
(``make check-clocks-mean-bad`` shows it failing). On a clean clone of
release 1.3, ``make signoff`` rebuilt all four layouts and gave ``SIGNOFF
PASS`` under all four configurations with every own check passing, and
``signoff run signoff/cuckoo_reg_compact.toml --release`` passed on that
build (``runs/release-1.3.rst``).

Targets
~~~~~~~

The figures are those of the derivative's layout, from its full sign-off
(run compact-signoff-2, commit 160fdac) and from the project's own checks on
the same layout (``make compact-check-own``, "own"), beside release 1.1's
(run eco1-signoff-4 and ``make eco-check-own``). Every limit is that of the
block with the die area alone changed.

=================================== ====================== ===================== ===================== ==================
target                              limit                  derivative            1.1                   run
=================================== ====================== ===================== ===================== ==================
die area                            at most 27,250 um2     27,097.2 um2          32,393.3 um2          compact-signoff-2
starting utilization                at least 65%, at most  65.07%, 469 rows      54.24%, 514 rows      own, floorplan
                                    470 rows
setup, ``func`` SS with OCV         at least 0 at          +29.8 ps              +39.5 ps              compact-signoff-2
                                    1.0667 ns
hold at SS, TT and FF, both modes   at least 0             +26.4, +15.4, +8.5 ps +21.2, +11.4, +7.0 ps compact-signoff-2
hold in the flow's routed timing    at least +5 ps         +9.9 ps               n/a                   flow, final.rpt
``feedback`` group at SS            non-negative slack     +111.8 ps             +98.7 ps              own
clock insertion delay at SS         at most 350 ps         339.5 ps              338.1 ps              own
clock skew at SS                    within 80 ps           18.5 ps               19.5 ps               own
mean register latency at SS         310 ps within 10 ps    306.2 ps              308.2 ps              own
pixel-port registers at SS          270 to 350 ps          278.1 to 329.7 ps     280.5 to 331.2 ps     own
SLVT share                          at most 28%            3.3% of 57,503 cells  3.5% of 58,961 cells  own
latency, both channels              at most 320 cycles,    312 cycles, equal     312 cycles, equal     compact-signoff-2
                                    equal
throughput                          8 pixels per cycle     8.00                  8.00                  compact-signoff-2
static IR drop                      at most 2% per rail    1.39% VDD, 1.27% VSS  1.40% VDD, 1.34% VSS  compact-signoff-2
routing                             signals M1 to M7,      M2 to M7, supply M9   M2 to M7, supply M9   compact-signoff-2
                                    power M8, M9
scan chains                         1.1's count, balanced  9 chains, 7 x 1,467,  9 chains              own
                                                           1,460, 77
DRC, LVS, antennas                  clean                  clean (no antenna     clean                 compact-signoff-2
                                                           rules in the kit)
power on the workload at TT         reported               59.8 mW               60.2 mW               compact-signoff-2
=================================== ====================== ===================== ===================== ==================

Open items
~~~~~~~~~~

* The derivative's clock keeps 6.2 ps between its mean register latency
  (306.2 ps) and the bound's lower end, 10.5 ps to the insertion cap and
  8.1 ps to the pixel-port floor at SS. The chain's last step is the finest
  that the allowed buffers give (about 5 ps), and a rebuild that moves the
  tree by more than that needs the chain sized again from its routed mean.
* The derivative's placed timing with ideal clocks decides nothing by
  itself. At density targets of 0.70, 0.78 and 0.85 the same floorplan
  placed at +9.0, -54.5 and +6.1 ps, while every routed layout met setup by
  23 to 72 ps in the router's timing (``runs/compact.rst``).
* Sign-off's drop analysis needs a routed extraction, so the derivative's
  IR drop was first analysed on its first routed layout, not on its
  placement.

Release 1.2, the 1.0 GHz grade
------------------------------

.. image:: images/grade.png
   :width: 400

The grade is release 1.1's function and layout, closed again at a 1.000 ns
core clock (8.0 Gpixel/s per channel) by a timing ECO on the routed 1.1
database (``grade/``, ``runs/grade.rst``). Release 1.1 remains the 937.5 MHz
layout. The core period of ``constraints/func.sdc`` is one variable,
``CORE_PERIOD_PS``, at 1,066.667 ps unless the grade's configuration, stages,
own checks and views set it to 1000, and releases 1.0 and 1.1 rebuild with
identical netlists, DEFs and views (``runs/rebuild-period.rst``). The ECO
swapped 79 LVT cells to their SLVT twins, of the same footprint, and split
nine nets of the lane 5 resampler paths, whose cells were already SLVT,
behind new buffers in free sites. No hold buffer was needed, no cell moved,
38 nets were rerouted, and the abstract is identical to 1.0's. Its sign-off
configuration is ``signoff/cuckoo_reg_1ghz.toml``, with the locked limits of
the grade in ``signoff/cuckoo_reg_1ghz.limits.toml``, and its views are
committed in ``views/1.2``. The swapped cells and the new buffers are
highlighted on the die above (``make grade-picture``).

Sign-off
~~~~~~~~

The 1.0 GHz grade is signed off. Its full run grade-signoff-1 passed every
check of ``signoff/cuckoo_reg_1ghz.toml`` but ``record``, which then had no
row for the grade, and run grade-record wrote that row. On a clean clone,
``make signoff`` gave ``SIGNOFF PASS`` under all three configurations with
every own check passing (``runs/release-1.2.rst``). The project's own checks
passed on the grade's layout timed at 1.000 ns, and each of the three checks
that time the core clock fails on a wrong period (``make
check-period-bad``). The grade's RTL and testbench are those of 1.1. The
design file runs its 12 runs at 1.000 ns, and ``make grade-phases`` runs the
register-port tests at 16 ``cfg_clk`` phases.

Targets
~~~~~~~

The figures are those of the grade's layout, from its full sign-off (run
grade-signoff-1, commit 78c039f) and from the project's own checks on the
same layout timed at 1.000 ns (``make grade-check-own``, "own"). Every limit
is that of the block with the core period alone changed.

=================================== ====================== ===================================== ================
target                              limit                  measured (1.1 at 937.5 MHz)           run
=================================== ====================== ===================================== ================
core clock, setup at SS with OCV    1.000 GHz              +6.0 ps (+39.5 ps)                    grade-signoff-1
hold at SS, TT and FF, both modes   met                    +19.6, +11.4, +6.9 ps (+21.2, +11.4,  grade-signoff-1
                                                           +7.0 ps)
hold in the ECO's own timing        at least +5 ps         +7.2 ps at FF, both modes             route gate
feedback group at SS                non-negative slack     +32.0 ps (+98.7 ps)                   own, 78c039f
clock insertion delay at SS         at most 350 ps         338.1 ps (338.1 ps)                   own, 78c039f
clock skew at SS                    within 80 ps           19.5 ps (19.5 ps)                     own, 78c039f
shared clock latency at SS          mean 310 ps, ports     mean 308.2 ps, ports 280.5 to         own, 78c039f
                                    270 to 350 ps          331.2 ps (as 1.1)
port budgets and loads              locked limits          met (sdc, slack, clocks)              grade-signoff-1
SLVT share                          at most 28%            3.7% of the routed cells (3.5%)       own, 78c039f
latency, both channels              at most 320 cycles     312 cycles, equal                     grade-signoff-1
throughput                          8 pixels per cycle     8.00                                  grade-signoff-1
static IR drop                      at most 2% per rail    1.48% VDD, 1.41% VSS (1.40%, 1.34%)   grade-signoff-1
power on the workload at TT         reported               62.7 mW (60.2 mW)                     grade-signoff-1
die area and abstract               those of 1.0           32,393.3 um2, abstract identical      grade-signoff-1
DRC                                 0                      0                                     grade-signoff-1
ECO: moved cells                    none                   0                                     grade-signoff-1
ECO: rerouted nets                  at most 50             38                                    grade-signoff-1
=================================== ====================== ===================================== ================

Open items
~~~~~~~~~~

* The grade keeps +6.0 ps of setup at SS, on the lane 5 resampler paths, whose
  adder chain is SLVT throughout. The ECO has no further move there short of
  rebuilding that chain.
* At 1.000 ns the ``fit_queue`` test at ``cfg_clk`` phase 0 cannot aim a
  ``FIT_OFFSET`` read at a record edge, so that case is a listed miss of
  ``make grade-phases``, unchecked at phase 0.

Release 1.1, ECO 1
------------------

.. image:: images/eco1.png
   :width: 400

In release 1.0 a line's fit was read as ``FIT_OFFSET`` and ``FIT_SHEAR``, and
one back-to-back pair in six mixed two records (``runs/eco1.rst``). In 1.1 a
``FIT_OFFSET`` read captures the shear and the line word of the same record,
``FIT_SHEAR`` returns the captured shear, and the new register ``FIT_LINE``
(0x30) returns the captured line word, which tells the line (interface
specification, section "Reading a fit record"). The change is a functional
ECO on the routed 1.0 database (``eco/README.rst``): 561 cells added (96 scan
flops, 355 gates, 12 clock leaves and 98 hold buffers), 182 removed, none
moved, and 1,220 nets rerouted, with the new flops on clock leaves of their
own and in scan chains 6 and 7. The clock latency, skew and worst hold of
1.0 are kept. Ports, pins and outline are those of 1.0, and the abstract is
identical. The ECO's area is shown above. Its views are committed in
``views/1.1``, and its testbench is in ``eco/eco1.patch``.

Sign-off
~~~~~~~~

Release 1.1 is the shipped 937.5 MHz layout. Its sign-off configuration,
``signoff/cuckoo_reg_eco1.toml``, includes the same locked limits, freezes
ports, pins, pin order, outline and placement from the routed 1.0 DEF, and
bounds the moved cells (none) and the rerouted nets (at most 1,300). Its full
run eco1-signoff-4 gave ``SIGNOFF PASS`` with 31 checks, and the project's own
checks passed on the ECO's layout. On a clean clone of release 1.1, ``make
signoff`` rebuilt both layouts and gave ``SIGNOFF PASS`` under both
configurations with every own check passing, with the figures of run
eco1-signoff-4, and ``signoff run signoff/cuckoo_reg_eco1.toml --release``
passed on that layout (``runs/release-1.1.rst``).

Targets
~~~~~~~

The figures are those of release 1.1, from its full sign-off (run
eco1-signoff-4 on the layout of commit 7ef6afd) and from the project's own
checks on the same layout (``make eco-check-own``, "own"). Release 1.0's
figures stand in ``runs/signoff-full-4.rst``, and the changes between the two
in ``runs/eco1.rst``. "own" marks the project's own checks (``make
check-own`` on 1.0, ``make eco-check-own`` on 1.1).

=================================== ====================== ===================================== ================
target                              limit                  measured                              run
=================================== ====================== ===================================== ================
core clock, setup at SS with OCV    937.5 MHz              +39.5 ps                              eco1-signoff-4
hold at SS and FF                   met                    +21.2 ps (SS), +7.0 ps (FF)           eco1-signoff-4
register-port clock                 200 MHz                met (slack check, all modes)          eco1-signoff-4
scan shift                          100 MHz                +7,256.2 ps at SS                     eco1-signoff-4
uncertainty                         32 ps setup, 8 hold    as constrained (sdc check)            eco1-signoff-4
clock insertion delay at SS         at most 350 ps         338.1 ps                              own, 7ef6afd
clock skew at SS                    within 80 ps           19.5 ps (sign-off 17.0 ps)            own, 7ef6afd
shared clock latency at SS          mean 310 ps, ports     mean 308.2 ps, ports 280.5 to         own, 7ef6afd
                                    270 to 350 ps          331.2 ps
port budgets and loads              locked limits          met (sdc, slack, clocks)              eco1-signoff-4
modes                               func, shift            both timed at SS, TT, FF              eco1-signoff-4
SLVT share                          at most 28%            3.5% of the routed cells              own, 7ef6afd
latency, both channels              at most 320 cycles     312 cycles, equal                     eco1-signoff-4
throughput                          8 pixels per cycle     8.00                                  eco1-signoff-4
feedback group at SS                non-negative slack     +98.7 ps                              own, 7ef6afd
outline                             1.6:1, 54%             1.600:1, 54.24% of the core without   own, 7ef6afd
                                                           fill, tree and repair cells
die area                            at most 32,393.3 um2   32,393.3 um2 (226.368 by 143.100 um)  eco1-signoff-4
pins                                west, east, north      met (floorplan check, views check)    own, 7ef6afd
routing layers                      signals M1 to M7       M2 to M7, supply M9                   eco1-signoff-4
static IR drop                      at most 2% per rail    1.40% VDD, 1.34% VSS                  eco1-signoff-4
placed cells                        about 50,000           49,943 after placement of 1.0         place-2, 77e9a6a
                                                           (58,961 routed in 1.1, with tree,
                                                           hold and the ECO)
ECO: moved cells                    none                   0                                     eco1-signoff-4
ECO: rerouted nets                  at most 1,300          1,220                                 eco1-signoff-4
=================================== ====================== ===================================== ================

Open items
~~~~~~~~~~

* The ECO copies the changed cones whole, so some gates of the register
  port's access decode stand twice in the layout.
* The worst clock insertion delay keeps the 11.9 ps of release 1.0 to its
  cap, as the open items of release 1.0 give.

Release 1.0
-----------

.. image:: images/routed.png
   :width: 480

Release 1.0 is the block's own layout at 937.5 MHz, that of run
signoff-full-4. The RTL of 1.0 was frozen at commit bef99f2, and the outline
was fixed then (core 222.048 by 138.780 um, die 226.368 by 143.100 um).
``LAG_COUNT`` is 9. The first synthesis gave 48,477 cells. 7 lanes would
place about 48,000 cells and 11 about 52,000, so 9 is nearest to 50,000. The
1.0 testbench also runs at 7 and 11 lanes (``make check-lanes``), and the
1.1 testbench runs at 9 lanes only. The picture above is drawn by ``make
pictures`` from the layout in ``build/``. Its views are committed in
``views/``.

Sign-off
~~~~~~~~

On a clean clone of release 1.0, ``make signoff`` ran the flow to GDS, the
views, the full sign-off and ``make check-own``, and exited 0, and ``signoff
run signoff/cuckoo_reg.toml --release`` passed on the build of commit
878f81b, whose layout, views and configuration are those of the release
(``runs/release-1.0.rst``). The 1.0 configuration,
``signoff/cuckoo_reg.toml``, still passes on the rebuilt 1.0 layout, which
make builds first.

Targets
~~~~~~~

Release 1.0's figures stand in ``runs/signoff-full-4.rst``. The targets of
release 1.1 above give every limit of the block with 1.1's figures, and
``runs/eco1.rst`` gives the changes between the two.

Open items
~~~~~~~~~~

* ``signoff/pending`` keeps one row. At the top no allowed input saturates
  a solver result, so the saturation flag (record bit 95, ``STATUS`` bit 6)
  is not reached there and mutant 100 survives at the top. The solver's unit
  bench (``make check-solver``) saturates every product and kills that
  mutant, and the row lists the flag terms that it still leaves untested.
* The worst clock insertion delay at SS keeps 11.9 ps to its 350 ps cap, in
  1.0 and in 1.1, short of the 15 ps aimed at, after five attempts recorded in
  ``runs/clock-latency.rst``. The late derate of the whole clock path and the
  SRAM clock pins and capture registers of the reflected buffer limit it.

Builds and checks
-----------------

``make signoff`` builds every release in turn from a clean checkout, and
each step starts from the result of an earlier one:

=========================== ================================================================
step                        runs
=========================== ================================================================
release 1.0                 the flow to GDS and the views, the full sign-off and ``make
                            check-own``
ECO 1 (1.1)                 the ECO on 1.0's routed database, its views, its full sign-off
                            and ``make eco-check-own``
1.0 GHz grade (1.2)         the timing ECO on ECO 1's routed database, its views, its full
                            sign-off, ``make grade-check-own`` at 1.000 ns and ``make
                            grade-route-check-bad``
compact derivative (1.3)    a new layout of ECO 1's netlist, its views, its full sign-off
                            and ``make compact-check-own``
spare layout (1.4)          the derivative laid out again from its global placement with the
                            spare step, its views, its full sign-off, ``make
                            spares-check-own`` and ``make spares-check-bad``
ECO 2 (1.5)                 the metal-only change on the spare layout's routed database, its
                            views, its full sign-off, ``make eco2-check-own`` and ``make
                            eco2-check-bad``
power layout (1.6)          the power patch on ECO 2's patched copy and its synthesis, a new
                            layout with 1.5's pins, its views, its full sign-off, ``make
                            power-check-own`` and ``make power-check-bad``
=========================== ================================================================

The project's own checks are these:

================================ ============================================================
target                           checks
================================ ============================================================
``make check-own``               scan shift, four-state runs, SLVT share, feedback group,
                                 clock latency, the bench at 7 and 11 lanes, the regenerated
                                 expected outputs, the solver unit bench, the pin tables, the
                                 views' read-back and the floorplan and scan check of the
                                 final DEF, on release 1.0
``make eco-check-own``           the same checks but those of the RTL, on ECO 1's layout
``make grade-check-own``         the same on the grade's layout, timed at 1.000 ns
``make compact-check-own``       the same on the derivative's layout
``make spares-check-own``        the same on the spare layout, with the spare check and the
                                 comparison of the spare table
``make eco2-check-own``          the same on ECO 2's layout, with the spare check and its
                                 table of used spares, the clock net listing and the
                                 comparison of the timing models with 1.4's
``make power-check-own``         the same on the power layout, with the spare check, the
                                 comparison of the spare table and the comparison of the
                                 timing models with 1.5's
``make check-own-bad``           each own check failing on a damaged input, with ``make
                                 check-clocks-mean-bad`` and ``make check-period-bad``
``make grade-route-check-bad``   the grade's routed timing gate failing on release 1.1's
                                 layout
``make spares-check-bad``        the spare check failing on a floating spare input, a
                                 missing cluster and a spare flop out of its chain
``make eco2-check-bad``          the spare check without the table of used spares, the clock
                                 net listing on a moved clock wire and the model comparison
                                 on a damaged model, each failing
``make power-check-bad``         the spare check on a floating spare input, a missing cluster
                                 and a spare flop out of its chain, and the model comparison
                                 on a damaged model, each failing
================================ ============================================================

``make ci`` runs the sign-off of the RTL and its testbench (lock, design,
bench, coverage and mutants) for release 1.0 and for ECO 1's patched copy,
lock, design and bench of the 1.0 GHz grade's configuration with its runs at
16 ``cfg_clk`` phases (``make grade-phases``, with its expected failure), a
fresh run of both test generators compared with the committed expected
outputs (``make check-cases``, with its expected failure), the flow through
global placement with its checks, the equivalence of that netlist with the
RTL, the early sign-off of the placed design, and the floorplan check's
expected failure. It also runs lock, design and bench of ECO 2's patched
copy with its regression, the regeneration check of its expected outputs and
the comparison of the timing models, each with its expected failure (``make
eco2-ci``). For the power copy it runs lock, design and bench with the 13
runs of 1.5's regression and its expected failure (``make power-rtl-ci``),
and beside them its locked limits and its flow through global placement
with the same checks, equivalence and early sign-off (``make power-ci``).
The compact derivative's and the spare layout's placements left CI for the
power copy's, and ``make signoff`` still builds and signs them off.
