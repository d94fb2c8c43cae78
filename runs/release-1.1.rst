Release 1.1
===========

Release 1.1 of ``cuckoo_reg`` is commit 127cce7, as the README's release
table gives it. It is ECO 1 (``eco1.rst``) on the routed database of release
1.0, and its layout is that of run eco1-signoff-4.

Clean checkout
--------------

On a fresh clone of commit 127cce7, with no build folder, ``make signoff``
at 8 threads synthesized the 1.0 RTL, ran the 1.0 flow to GDS, wrote its
views, ran the full sign-off of ``signoff/cuckoo_reg.toml`` and ``make
check-own``, then applied ECO 1 to that database, wrote its views, ran the
full sign-off of ``signoff/cuckoo_reg_eco1.toml`` and ``make
eco-check-own``. It took 43 minutes and exited 0.

============================================ ====================================================
step                                         result
============================================ ====================================================
1.0 synthesis and layout                     netlist and ``final.def`` equal those of
                                             signoff-full-4
1.0 sign-off                                 SIGNOFF PASS, 30 checks passed, ``rebuilt`` and
                                             ``record`` included
1.0 own checks                               all 11 PASS
ECO synthesis, cones and layout              netlist of the patched copy, the cone list,
                                             ``final.def`` and the chain file equal those of
                                             eco1-signoff-4; the GDS equals it in content
ECO views                                    abstract, the three timing models, netlist, both
                                             constraint files and scan chains equal those of
                                             eco1-signoff-4, the SPEF too but for its date line;
                                             the committed ``views/1.1`` equal the built ones
ECO sign-off                                 SIGNOFF PASS, 32 checks passed, ``frozen``,
                                             ``goals``, ``faults``, ``rebuilt`` and ``record``
                                             included
ECO own checks                               all 8 PASS
============================================ ====================================================

Every figure of both sign-off reports equals that of its run (signoff-full-4
and eco1-signoff-4) but the simulator's run time, so the README's targets
table holds for the release without change:

======================================== ==================== ====================
figure                                   release 1.0          release 1.1
======================================== ==================== ====================
setup slack, ``func`` SS                 +39.5 ps             +39.5 ps
hold slack, ``func`` SS / FF             +21.2 / +7.0 ps      +21.2 / +7.0 ps
setup slack, ``shift`` SS                +7,282.4 ps          +7,256.2 ps
static IR drop, VDD                      1.40%                1.40%
power, workload at TT                    60.2 mW              60.2 mW
placed cells                             58,582               58,961
die area                                 32,393.3 um2         32,393.3 um2
mean clock latency at SS (sign-off)      308.8 ps             309.2 ps
lines / branches covered                 98.95% / 97.22%      98.96% / 97.24%
mutants caught (all / control)           93.3% / 85.0%        93.3% / 85.0%
DRC violations                           0                    0
ECO: cells added / removed / moved       n/a                  561 / 182 / 0
ECO: nets rerouted                       n/a                  1,220
======================================== ==================== ====================

The own checks of the ECO's layout gave the figures of the README: clock
insertion at SS at most 338.1 ps, skew 19.5 ps, mean 308.2 ps, pixel-port
registers 280.5 to 331.2 ps; SLVT 3.5% of the routed cells; ``feedback``
group at SS +98.7 ps; chains 6 and 7 of 1,503 and 1,496 flops shifted
without error; utilization without fill 54.24%. The views' read-back found
721 of 721 abstract pins on their edges, the timing models at most 0.99 ps
from flat timing, and the hand-off netlist, SPEF and constraints within
0.78 ps of sign-off's worst slack in every mode and corner.

Release bars
------------

``signoff run signoff/cuckoo_reg_eco1.toml -j 8 --release`` on the same
clean-clone build took about 13 minutes::

    SIGNOFF PASS cuckoo_reg-eco1: 32 passed; not applicable: antenna, levels

``record`` passed there with its 18 figures within 2% of
``runs/signoff.csv``, and the fault ``eco_bench_on_1_0_outputs`` failed
``bench`` as it must. The one row of ``signoff/pending`` (the solver
saturation flag, an own item without a failing check) did not hold the
release. ``make check-own-bad`` on the same build then showed all 11 own
checks failing on their damaged inputs.

Open in the release
-------------------

* The solver's saturation flag is not reached at the top, and mutant 100
  survives there; the row in ``signoff/pending`` says what the solver's
  unit bench leaves untested.
* The worst clock insertion delay keeps 11.9 ps to the 350 ps cap, short of
  the 15 ps aimed at (``clock-latency.rst``).
* The ECO copies its cones whole: 48 of its 355 gates compute what gates of
  1.0 compute already (``eco1.rst``).
* No chip top was routed to the abstract, no pattern generator read the scan
  chain file, the timing models cover ``func`` mode only, and the SRAM
  figures are estimates from its typical-only view.
