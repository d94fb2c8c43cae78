Release 1.0
===========

Release 1.0 of ``cuckoo_reg`` is commit 2fa969a, as the README's release
table gives it. Its layout is that of run signoff-full-4.

Release bars
------------

``signoff run signoff/cuckoo_reg.toml -j 8 --release`` on the build of
commit 878f81b, whose layout, views and sign-off configuration are those of
the release commit (only run records and documents changed after it), took
about 13 minutes::

    SIGNOFF PASS cuckoo_reg: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` passed there with its 18 figures within 2% of
``runs/signoff.csv``. The release bars allow nothing open, and the one row
of ``signoff/pending`` (the solver saturation flag, an own item without a
failing check) did not hold the release.

Clean checkout
--------------

On a fresh clone of commit 2fa969a, with no build folder, ``make signoff``
synthesized the RTL, ran the flow to GDS, wrote the views, ran the full
sign-off and ``make check-own``, in 23 minutes at 8 threads, and exited 0.
``make check-own-bad`` then showed every own check failing on its damaged
input.

============================================ ====================================================
step                                         result
============================================ ====================================================
synthesis                                    47,350 cells, 7,378.3 um2, SLVT 3.8%; the netlist
                                             equals that of signoff-full-4
layout                                       ``final.def`` equals that of signoff-full-4
views                                        abstract, the three timing models, both constraint
                                             files, the scan chains and the netlist equal those
                                             of signoff-full-4
sign-off                                     SIGNOFF PASS, 30 checks passed, ``rebuilt`` and
                                             ``record`` included
own checks                                   all 10 PASS
expected failures (``make check-own-bad``)   all 10 failed as expected
============================================ ====================================================

Every figure of the sign-off report equals that of signoff-full-4 but the
simulator's run time, so the README's targets table holds for the release
without change:

======================================== ====================
figure                                   release 1.0
======================================== ====================
setup slack, ``func`` SS                 +39.5 ps
hold slack, ``func`` SS / FF             +21.2 / +7.0 ps
setup slack, ``shift`` SS                +7,282.4 ps
static IR drop, VDD                      1.40%
power, workload at TT                    60.2 mW
placed cells                             58,582
die area                                 32,393.3 um2
mean clock latency at SS (sign-off)      308.8 ps
lines / branches covered                 98.95% / 97.22%
mutants caught (all / control)           93.3% / 85.0%
DRC violations                           0
======================================== ====================

The own checks gave the figures of the README: clock insertion at SS at
most 338.1 ps, skew 19.5 ps, mean 307.8 ps, pixel-port registers 280.5 to
331.2 ps; SLVT 3.5% of the routed cells; ``feedback`` group at SS
+98.7 ps. The views' read-back found the timing models at most 0.99 ps from
flat timing and the hand-off netlist, SPEF and constraints within 0.62 ps
of sign-off's worst slack in every mode and corner.

Open in the release
-------------------

* The solver's saturation flag is not reached at the top, and mutant 100
  survives there; the row in ``signoff/pending`` says what the solver's
  unit bench leaves untested.
* The worst clock insertion delay keeps 11.9 ps to the 350 ps cap, short of
  the 15 ps aimed at (``clock-latency.rst``).
* No chip top was routed to the abstract, no pattern generator read the scan
  chain file, and the SRAM figures are estimates from its typical-only view.
