ECO 2
=====

ECO 2 is the metal-only change of release 1.5 on release 1.4's routed
database: ``CONTROL`` bit 4 (``SWATH_LINES``) and the fit record's line number
from the swath start. The patch is written by hand against 1.4's netlist and
built from 13 spare cells of clusters 16 and 17; the plan's section on it
gives the mapping and why it gates the load select of ``current_line`` rather
than each data bit. The stages run in ``build/eco2`` (``make eco2``): the edit
(``eco/eco2_edit.tcl``, 7 s), the route of the touched nets alone
(``eco/eco2_route.tcl`` and ``eco/eco2_wires.py``, 40 s), the read-back of the
routed DEF with a wiring and DRC check (``eco/eco2_route_database.tcl``), and
the finish with extraction (``eco/eco2_finish.tcl``). Each stage saves its
database. Every run below was made at 8 threads.

Run eco2-edit-1: the mapping
----------------------------

The edit finds every net by the register and pin that it reaches, checks each
moved pin against the net that it leaves, and stopped once on the spares'
``dont_touch`` tie nets (ODB-0372). It now lifts ``dont_touch`` from the used
spares and their nets for the edit and sets it again after. It printed::

    eco2 edit: 41 spare pins, 34 pins moved, nets: lost 9 new 11 gained 16

================================= ===================================================== =====
new net                           loads                                                 pins
================================= ===================================================== =====
``eco2_control_next``             D of ``spare_17_flop0`` (``SWATH_LINES``)             1
``eco2_control_hold_n``           ``spare_16_aoi0`` B2                                  1
``eco2_line_next``                D of ``spare_17_flop1`` (the line's copy)             1
``eco2_read4``                    ``read_hold[4]``'s data gate, A2                      1
``eco2_sel``                      the four solver-side spares                           4
``eco2_load``                     A1 of the ten ``AO32`` of ``current_line``            12
                                  (bits 3, 5, 7, 8, 10 to 15), the inverter, the AND2
``eco2_load_n``                   A1 of the five ``OAI22`` (bits 1, 2, 4, 6, 9)         5
``eco2_count0``                   ``current_line`` bit 0's ``OAI21`` B, ``line_count``  2
                                  bit 0's ``OA211`` C
``eco2_count_keep``               the active-low reset pins of ``line_count`` bits 1,   10
                                  2, 3, 5, 7, 8, 10, 11 (two on bit 11), the inverter
``eco2_count_clear``              the active-high reset pins of bits 4, 6, 9            3
``eco2_upper_load``               A3 of bits 12 to 14, A2 of bit 15                     4
================================= ===================================================== =====

The 16 existing nets that gain a pin are the write enable and its complement,
write data bit 4, the read decode of ``CONTROL``, the old read term of bit 4,
the acceptance and its complement of the framing, the swath mark, the
solver's acceptance and its complement, both reset polarities (two nets of
the active-high one), the OR of the acceptance's complement and count bit 0,
and the two used flops' outputs. Sign-off's equivalence check proved the
edited netlist equal to the resynthesized RTL in 91 s (6 of 6 items) before
any wire was laid.

Runs eco2-route-1 to eco2-route-3: the touched nets
---------------------------------------------------

The route stage lists each touched net's 147 shapes on V5 and above from
1.4's DEF (``upper_shapes.rpt``), removes the branches that served the 34
moved pins, and routes the new nets and the new branches on M2 to M5 in a
session where the 64,407 other nets, clock and supply nets among them, are
special wires. A touched net whose wiring runs above M5 is cut at V5, and the
router gets the part nearest the change, with its via landings as ports.

Run eco2-route-1 stopped after four attempts on two minimum-area violations
of ``net1757`` (the solver's active-low reset) at 190.12, 114.29 um, on M4
and M2. Five of the removed branches (on ``net1757``, ``net2357`` and
``net2366``, the reset and the solver's acceptance and its complement) came
down from M6 through V5, whose via stays. The stage had kept the metal below
each such via down to M2, in pieces under the minimum area. It now keeps only
the via's landing on M5, lengthened to M5's minimum area where it falls
short, and no via under it. Run eco2-route-2 then left the new pins of those
three nets open, because a net with such a stub was held rather than routed;
the stage's connectivity check failed it (``wiring falls into 2 parts``). A
net with a stub that gains pins is now routed too, and the router joined
three of the five landings to the new branches, so that the M5 wire under
the old via now runs to the cluster. Run eco2-route-3 closed::

    eco route: router DRC count 0 after 1 attempt(s)
    eco route: nets routed: 27 (new nets and new branches), nets with lost branches removed: 9, other nets released to the router: 0, nets rerouted in all: 31
    eco route: wire added M2 2.358 um, M3 6.480 um, M4 273.561 um, M5 105.956 um
    eco route: vias added VIA12 73, VIA23 76, VIA34 88, VIA45 167
    eco route: build/eco2/layout/route.def holds every net that the change did not touch as build/eco2/layout/edit.def does, and all 147 shapes on V5 and above of the touched nets; every touched net connects all its pins
    eco route: wiring faults 4, 0 of them not at a listed stub
    eco route: DRC count of the whole layout 0, besides 4 dead ends of the listed stubs

No branch needed M6, so V5 to M9 stayed frozen. The four dead ends are the
M5 landings of two old V5 vias of ``net1757`` and one each of ``net2357``
and ``net2366`` (``route_stubs.rpt``), each 0.13 to 0.16 um long. Of the
gained nets' existing wiring, the router dropped 11 minimum-area patches
(``RECT``) on M2, M3 and M5 where a new branch now lands, and no segment or
via; ``route.rpt`` lists them by net. The stage ran twice and wrote the same
``route.def`` and ``final.def``, byte for byte.

The abstract written from the first result differed from 1.4's in the order
of its pins: a database read from DEF holds ``VDD`` and ``VSS`` first, where
1.4's holds them last. The read-back now makes the two supply terminals again
after reading, and the abstract of ``views/1.5`` is byte-identical to that of
``views/1.4``.

Runs eco2-signoff-1 and eco2-signoff-2
--------------------------------------

Run eco2-signoff-1 passed 30 checks and failed ``rebuilt``, since
``views/1.5`` was not yet committed, and ``record``, which had no row for
the configuration. Run eco2-signoff-2 is the full sign-off with ``--record``
on the same layout (``final.def`` byte-identical).

It passed in 32 min 10 s (``-j 8``, with the ECO's own checks running
beside it for six of those minutes)::

    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  frozen       14 of 14 items passed, 279 s
    PASS  slack        36 of 36 items passed, 337 s
    PASS  routing      6 of 6 items passed, 848 s
    PASS  equiv        6 of 6 items passed, 867 s
    PASS  drc          3 of 3 items passed, 1334 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 293 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cuckoo_reg-eco2: 31 passed; not applicable: antenna, levels, record

Both faults were caught: 1.4's layout read as 1.5's failed equivalence, and
one added buffer failed the frozen base layers. The rtl check notes, as on
every earlier release, that 921 of 36,713 compare points rest on random
cycles. The six surviving mutants are those of release 1.1 (the bench
record ``bench-mutants-1.rst``), none in the ECO's code.

=========================================== ============== ==============
figure (sign-off)                           1.4            1.5
=========================================== ============== ==============
setup slack at SS (ps)                      +83.2          +83.2
hold slack at SS, TT, FF (ps)               +20.4, +13.4,  +20.4, +13.4,
                                            +7.0           +7.0
cells added, removed, moved, resized        n/a            0, 0, 0, 0
nets rerouted                               n/a            31 (goal at most 36)
frozen items                                n/a            14 of 14
wire length (um)                            432,628        432,987
wire on M4, M5 (um)                         72,003, 72,837 72,275, 72,933
wire on M6, M7 (um)                         88,108, 33,272 88,108, 33,272
vias                                        588,764        589,044
power on the workload at TT (mW)            60.56          60.56
static IR drop, VDD                         1.42%          1.42%
standard-cell area (um2)                    9,423.4        9,423.4
=========================================== ============== ==============

The new paths all have room. In the finish stage's timing (both corners
loaded), the worst setup through a new net is +350 ps (the framing's index
to the line copy's flop) and the worst hold +54.5 ps at the fast corner
(``SWATH_LINES`` to ``read_hold[4]``), so no hold rewiring through spare
buffers was needed, and none was made.

Own checks
----------

``make eco2-check-own`` on the ECO's layout: the clock check at SS gave a
mean of 308.4 ps, a worst insertion delay of 346.4 ps, a skew of 28.3 ps and
pixel ports from 279.8 to 335.8 ps, as on 1.4, and no clock net was rerouted
(``eco/clock_nets.py``: 0 of 989 clock nets differ from 1.4's DEF, 0 of the
31 rerouted nets are clock nets). Scan shift passed through all nine chains
with the two used flops in chains of ``clk``, the four-state simulation of the
RTL, the resynthesized netlist and the final netlist passed, the SLVT share is
5.2%, the feedback path group keeps +80.9 ps, and the floorplan and scan
check passed. The spare check with ``eco/eco2_spares.csv`` passed: 13 of 741 spares used
(4 gates of cluster 16, 7 gates and 2 flops of cluster 17), every other spare
held as on 1.4, 39 of 39 grid points as in the table, and clusters 10 and 16
on ``cfg_clk``.
``make eco2-check-bad`` shows the spare check failing without the table and
the clock net listing failing on a moved clock wire.

Run eco2-models-1: the timing models against 1.4's
--------------------------------------------------

``make eco2-models`` at commit 8bea550 compared the committed models of
``views/1.5`` with those of ``views/1.4`` value by value
(``eco/compare_models.py``). It matches each timing arc by pin, related pin,
timing type, sense and condition, and evaluates both tables on the union of
their index points. It ran after the release's ``make signoff`` had started at
commit eaba74a, so that run does not include it. All three corners passed
with the same 721 pins and 1,413 arcs as 1.4 and no table value moved by more
than the 5 ps that the check allows::

    SS: tables compared: 4394, on different index points: 0, largest move +2.18  fit_data[68] from clk rising_edge cell_fall, PASS
    TT: tables compared: 4394, on different index points: 0, largest move +1.44  fit_data[68] from clk rising_edge cell_rise, PASS
    FF: tables compared: 4394, on different index points: 5, largest move +1.02  fit_data[68] from clk rising_edge sdf_cond 1'b1 cell_rise, PASS

====== ================= ================= ================ ==============
corner clock to output   setup constraint  hold constraint  clock tree
====== ================= ================= ================ ==============
SS     +2.18 ps          -0.38 ps          +0.20 ps         +0.01 ps
TT     +1.44 ps          -0.29 ps          +0.13 ps         +0.01 ps
FF     +1.02 ps          -0.24 ps          +0.10 ps         +0.01 ps
====== ================= ================= ================ ==============

The table gives the change of largest size of each kind, with its sign.
Pin capacitances moved by at most 0.0084 fF. The FF model's writer chose
other index points for five tables, and has one template fewer, which is why
that file is six lines shorter. The largest move, on ``fit_data[68]`` (a bit
of the record's line field), is coupling, not a changed path: none of its
nets was rerouted, but the queue flop's output net ``_008555_`` lies beside
new wires and its extracted capacitance rose from 1.60 to 1.88 fF
(``build/spares/views`` against ``build/eco2/views``); 864 nets that were not
rerouted changed capacitance in the same way. ``make eco2-models-bad`` shows
the comparison failing on a copy of the SS model with one arc 10 ps later
and one timing group removed. Both targets are now part of ``make eco2-ci``
and of the ECO's own checks.

Run ci-1.5
----------

``.ci/run`` on a clean clone of commit 49451ed with an empty HOME passed in
20 min 38 s, with ``make eco2-ci`` (the lock, design file and bench of the
patched copy, the regression, the regeneration check and their expected
failures) among its steps.

Run ci-1.5-2: ``.ci/run`` on a clean clone of commit 9436b1b, with an empty
HOME, passed in 18 min 5 s while the release's ``make signoff`` ran beside
it. It is the first CI run with ``make eco2-models`` and ``make
eco2-models-bad`` in ``make eco2-ci``; both gave the results of run
eco2-models-1.

