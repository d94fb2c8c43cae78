Fourth full sign-off: SIGNOFF PASS with the outline goal
========================================================

Run: ``signoff run signoff/cuckoo_reg.toml -j 8 --record`` on the layout of
commit 129a8c1, whose routed clock tree is evened out on extracted wires
(``flow/clock_balance.tcl``), with the locked limits that carry the goal on
die area, 2026-12-23, about 12 minutes. The layout was rebuilt by ``make
gds`` at 8 threads and its views by ``make views``. The same layout then
passed ``make check-own``.

First attempt
-------------

The first run, on commit 452de75 (the testbench of commit 85c5eb6),
failed three checks at the bench::

    FAIL  design       13 of 14 items passed
            fail bench/parameters: 1 overrides of the design's parameters: tb/cuckoo_reg_tb.sv:57 cuckoo_reg #
    ERROR gatesim      0 of 2 items passed
            error final/build: the bench does not build: %Error-PINNOTFOUND: tb/cuckoo_reg_tb.sv:58:10:
            Parameter not found: 'LAG_COUNT'

``mutants``, ``power`` and ``ir`` failed to build the bench in the same way.
The testbench had been given a ``LAG_COUNT`` parameter that it passed on to
``cuckoo_reg``, so that the project's own check could run it at 7 and 11
lanes. Sign-off allows no override of the design's parameters, and the
netlists have none. The committed bench now keeps its own parameter but does
not pass it on, and ``checks/lane_counts.py`` runs a copy with the override
(commit 129a8c1). The run was stopped and started again.

Result
------

::

    PASS  lock, rebuilt, placement, size, structure, grid, design, crossings,
          macros, equiv, coverage, parasitics, electrical, lvs, corners, slack,
          bench, power, routing, rtl, constrained, exceptions, clocks, sdc,
          gatesim, ir, drc, mutants, goals
    N/A   frozen, antenna, levels, faults, record
    SIGNOFF PASS cuckoo_reg: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compared the committed abstract and the three timing models in
``views/`` with those that ``make views`` built from this layout, and
``goals`` held the die area (32,393.26 um2) to its goal of at most
32,393.3 um2. The notes of signoff-full-3 still apply: paths that touch the
SRAM are estimates, 916 of 36,377 compare points of ``rtl`` rest on random
cycles, the deck ran on 69 of 345 windows (33,505 markers in 14 stock rules
not judged), and the activity comes from a run without cell delays.

Figures
-------

======================================== ========================== ==========================
figure                                   signoff-full-3 (1cf9460)   signoff-full-4 (129a8c1)
======================================== ========================== ==========================
setup slack, ``func`` SS / TT / FF       +42.3 / +163.7 / +225.2 ps +39.5 / +162.9 / +225.3 ps
hold slack, ``func`` SS / TT / FF        +25.4 / +14.9 / +8.9 ps    +21.2 / +11.4 / +7.0 ps
setup slack, ``shift`` SS                +7,284.5 ps                +7,282.4 ps
clock latency (mean, SS / TT / FF)       307.0 / 225.5 / 178.8 ps   308.8 / 226.6 / 179.6 ps
clock skew / port skew / clock slew      22.1 / 8.0 / 24.8 ps       16.5 / 8.8 / 31.2 ps
static IR drop, VDD / VSS                1.40% / 1.34%              1.40% / 1.34%
power, workload at TT                    60.3 mW                    60.2 mW
placed cells (without fill and taps)     58,090                     58,582
cell area                                9,238.9 um2                9,266.7 um2
die area                                 32,393.3 um2               32,393.3 um2
wire length                              456,477 um                 457,024 um
lines / branches covered                 98.95% / 97.22%            98.95% / 97.22%
mutants caught (all / control)           93.3% / 85.0%              93.3% / 85.0%
======================================== ========================== ==========================

The worst setup path at SS is again in the resampler product
(``diff_fraction[3][1]`` to ``product_low[3][20]``). The 492 hold buffers
that the routed tree's repair called for make up the growth in cells, and
hold at FF came out at +7.0 ps, above the 5 ps that the routed repair keeps.

The project's own checks on the same layout (``make check-own``): scan shift
through all nine chains, four-state runs of the synthesized and routed
netlists, SLVT 3.8% of the synthesized and 3.5% of the routed cells,
``feedback`` group at SS +98.7 ps, the testbench at 7 and 11 lanes, the
regenerated expected outputs, the solver unit bench, the pin tables of the
integration notes and the read-back of the views all passed. The views'
read-back, in ``make check-own``, failed first with "no router command",
because the checks' makefile did not define the router when run on its own.
That was fixed in commit 878f81b, and the check then passed on this layout
(``runs/views-readback.rst``).

Clock latency at SS from ``make check-clocks``: worst insertion delay
338.1 ps (342.1 before), skew 19.5 ps (25.7), mean 307.8 ps (306.0),
pixel-port registers 280.5 to 331.2 ps (278.5 to 328.9).

The figures above are in ``runs/signoff.csv``, which this run wrote.
