Spare layout
============

The spare layout is the compact derivative's netlist (release 1.1's,
47,330 cells) laid out again in ``build/spares`` with ``spares/settings.tcl``,
which reads the derivative's settings and adds the spare grid. It goes on
from the derivative's global placement, before the stitch, so the stages up
to global placement are the derivative's own. Every run below was made at 8
threads, where a run repeats exactly; the layout of run spares-route-2 was
built twice and its final DEF came out byte-identical. A run from the spare
step to GDS takes about 2.5 minutes on this machine.

Run spares-place-1: the first placement with spares
---------------------------------------------------

The spare step (``flow/spares.tcl``) placed the 39 clusters at the free legal
sites nearest their grid points and printed::

    spares: 39 clusters, 741 cells, 89.3 um2; flops on clk 74, on cfg_clk 4 (clusters 16,10); starting utilization 65.05% without spares, 65.40% with

Each cluster came out 2.862 by 0.81 um (three rows). The median cluster lies
0.08 um from its grid point, and the three clusters of the second column of
the north band 0.8 to 0.9 um, beside a tap column. The placement against
release 1.3's, both after detailed placement and the placement's repair,
as cell area over each region's free area:

======================== =========== =========== =========== ===============
region                   free (um2)  1.3         spares      of it spares
                                                             (um2)
======================== =========== =========== =========== ===============
north band               8,385.5     0.566       0.571       41.2
west gap                 1,052.4     0.361       0.367       6.9
channel, transmitted     1,117.5     0.505       0.511       6.9
gap transmitted / A      881.7       0.535       0.542       6.9
channel, A               1,117.5     0.571       0.577       6.9
gap A / B                881.7       0.455       0.463       6.9
channel, B               1,117.5     0.611       0.618       6.9
east gap                 1,063.1     0.611       0.618       6.9
======================== =========== =========== =========== ===============

The placed setup slack at SS with ideal clocks was +6.1 ps (+6.12 against
1.3's +6.1), with no failing endpoint. The flow's global route after the
clock tree went over the adjusted capacity by 611 tracks on 610 gcell edges,
and by 1,456 after the repair's reroute, all with free tracks (1.3: 649 and
1,283). The placement therefore stood, and the spares changed no setting of
the derivative's placement.

Runs spares-route-1 and spares-route-2: the delay chain
-------------------------------------------------------

Run spares-route-1 routed that placement with the derivative's chain (two
``BUFx4`` and a ``BUFx2`` at the root). The tree builder made a different
tree of the 78 extra sinks: 940 buffers where 1.3 had 1,084, with 409 leaves
at 16 sinks where 1.3 had 149, and the mean arrival at SS before the chain
came 9 ps earlier (228.7 against 237.7 ps). The clock check read::

    mean register latency                          296.9 ps, -13.1 ps from 310  (310 within 10 ps at SS)
    pixel port registers, earliest                 269.4 ps (u_measure.u_framing.input_refl[103]$_SDFF_PP0_/CLK)  (at least 270 ps at SS)
    missed at SS: mean register latency, earliest pixel port register

Building the tree step alone on the same placement gave the placement
estimate of each chain (the routed mean came out 11.5 ps under it in
spares-route-1, and 13.2 ps under it in 1.3):

============================================================ ================
chain from the ``clk`` pin to the tree                       estimate (ps)
============================================================ ================
``BUFx4``, ``BUFx4``, ``BUFx2`` (the derivative's)           308.4
``BUFx2``, ``BUFx2``, ``BUFx2``                              295.7
``BUFx2_SL`` three times, ``BUFx2``                          304.9
``BUFx4_SL`` three times, ``BUFx2``                          322.4
``BUFx4``, ``BUFx2``, ``BUFx2``, ``BUFx2``                   320.7
``BUFx4`` four times, ``BUFx2``                              333.4
============================================================ ================

Run spares-route-2 routed two of them in full. The all-LVT chain of a
``BUFx4`` and three ``BUFx2`` read a routed mean of 308.4 ps. The chain of
three SLVT ``BUFx4`` read 333.8 ps, 11 ps above its estimate where every
other chain came under it, with the worst sink at 365.8 ps, and was dropped
without its cause being traced. The settings name the all-LVT chain.

================================== =============== =============== ==============
figure at SS                       spares-route-1  spares-route-2  1.3
================================== =============== =============== ==============
mean register latency (ps)         296.9           308.4           306.2
worst insertion delay (ps)         334.2           346.4           339.5
skew, registers and SRAMs (ps)     27.6            28.3            18.5
pixel-port registers (ps)          269.4 to 323.3  279.8 to 335.8  278.1 to 329.7
router's setup / hold slack (ps)   +66.6 / +6.7    +78.4 / +7.6    +23.2 / +9.9
================================== =============== =============== ==============

The tree's arrivals spread wider than 1.3's (registers from 318.2 to
342.2 ps late at SS, against 321.0 to 336.6 ps), and the latest sinks are the
clock pins of reflected pair A (346.4 ps), so the insertion delay keeps only
3.6 ps under its cap. The SRAM clock pin stands as deep in the tree as a
register does: the chain, the root buffer, three levels of the tree and the
SRAM's own ``BUFx8``, which drives its 25.6 fF in 46.4 ps at SS, about what a
register leaf takes. It is late because its branch is (OpenSTA on the
routed netlist and its SPEF, the path into ``u_pair_a_odd``). The routed
balance of the tree made one round on ``clk``, which left the router's skew
at 37.1 ps against 37.0 and was undone.

Run spares-route-3: smaller leaves (failed)
-------------------------------------------

The fuller leaves were the visible difference from 1.3's tree, so run
spares-route-3 capped the leaves at 14 and at 12 sinks, each with three
``BUFx2`` (placement estimates 318.4 and 327.1 ps). Both trees came out with
more buffers (1,152 and 1,164) and a later start, and both failed the clock
check:

============================== ============ ============
figure at SS                   14 sinks     12 sinks
============================== ============ ============
mean register latency (ps)     302.5        315.5
worst insertion delay (ps)     350.3        360.0
skew (ps)                      40.0         37.8
============================== ============ ============

Their routed balance improved the skew (to 38.0 and 34.5 ps in the router's
measure) but broke hold at the fast corner, so it was undone. The leaf size
stays at 16, and the thin insertion margin of spares-route-2 stands as an
open item.

IR drop
-------

Sign-off's drop analysis needs a routed extraction, so it was run on the
routed layout. The layout of spares-route-1 was replaced before it was
analysed, and the first analysis was that of the final layout in run
spares-signoff-1, with the grid of 1.3 unchanged.

Run spares-signoff-1: sign-off
------------------------------

Run spares-signoff-1 was the full sign-off of the layout of commit 96569ec
under ``signoff/cuckoo_reg_spares.toml``, with the views of ``views/1.4``
just written, at ``-j 8`` and ``--record``, in 29 min 34 s::

    PASS  frozen       4 of 4 items passed, 303 s
    PASS  ir           2 of 2 items passed, 1160 s
    PASS  faults       1 of 1 items passed, 359 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cuckoo_reg-spares: 31 passed; not applicable: antenna, levels, record

The frozen check found no change in ports, pins, pin order or outline
against 1.3's routed DEF, and counted 2,251 cells added, 498 removed and
36,260 moved against it, as a new layout has. The fault, release 1.1's
routed layout read as 1.4's, was caught by ``frozen:pins`` with 721 changed
pins. The drop analysis, the first on this layout, read 1.42% on VDD and
1.26% on VSS, worst at ``clkbuf_5_9__f_clk`` (38.5, 76.4 um), below the 1.8%
at which the plan would tighten the grid, so the grid of 1.3 stays.

====================================== ============== ==============
figure                                 1.3            1.4
====================================== ============== ==============
setup at SS, ``func`` (ps)             +29.8          +83.2
hold at SS, TT, FF (ps)                +26.4, +15.4,  +20.4, +13.4,
                                       +8.5           +7.0
static IR drop, VDD and VSS            1.39%, 1.27%   1.42%, 1.26%
power on the workload at TT (mW)       59.8           60.6
of it, clock network (mW)              4.6            5.0
placed cells                           57,503         59,256
of them, hold buffers                  6,587          7,712
standard-cell area (um2)               9,201.4        9,423.4
wire length (um)                       421,775        432,628
====================================== ============== ==============

Power rose by 0.7 mW, not by the 0.1 mW that the spare flops' clock pins
account for. The clock network takes 0.4 mW of it (the fourth chain stage and
the different tree), and the rest goes with 1,125 more hold buffers, which
the wider spread of the tree's arrivals called for.

The project's own checks passed on the layout (``make spares-check-own``):
scan shift through all nine chains, the four-state runs, SLVT at 5.2% (3,099
of 59,256 cells), the ``feedback`` group at +80.9 ps, the clock check of the
table above, the pin tables (those of 1.3, unchanged), the views' read-back,
the floorplan and scan check (65.44% of the core with the spares, 469 rows),
the spare check and the committed spare table. The spare check read::

    clusters                                 39   of 39 in the table
    cells                                   741   of 741 in the table
    area                                   89.3   um2
    worst site distance                   24.30   um, limit 30, site at 36.315 100.305
    worst second cluster, north band      38.07   um, limit 40, at 2.160 128.790
    flops on clk                             74
    flops on cfg_clk                          4
    flops in chains                          78   of 78
    PASS

and on a copy of the layout with one spare input floating, cluster 12 removed
and one spare flop taken out of its chain (``make spares-check-bad``)::

    cluster 12 (north_r2_c0) has 19 of its 19 cells missing from the DEF
    the site at 2.187 128.655 is 37.91 um from the nearest cluster, limit 30
    spare_03_nand0 A is on no net, not on the tie net spare_03_low
    spare_25_flop1 is in no scan chain
    FAIL

Sign-off has no check that could catch those three faults, so the spare
check's expected failure stands for them. Since run spares-check-1 the spare
check also finds each cluster's grid point and the two ``cfg_clk`` clusters
again from the routed DEF and the settings, and on this layout it read all 39
grid points as in the table, a largest shift of 0.90 um against its 1.70 um
bound, and clusters 10 and 16 on ``cfg_clk``. The table that it compares the
positions with is written by the same step that placed the cells. The north
band's second-cluster distance keeps only 1.9 um to its 40 um limit, at the
band's north-west corner.
