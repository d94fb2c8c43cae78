Release 1.4
===========

Release 1.4 of ``cuckoo_reg`` is commit 773349e, as the README's release
table gives it. It is the compact derivative laid out again with 39 clusters
of spare cells for metal-only changes (``spares.rst``), with the function,
netlist, outline, pins and limits of release 1.3. Releases 1.0 to 1.3 keep
their layouts.

Clean clone
-----------

A fresh clone of commit 773349e, with an empty build folder and a link to the
lock folder beside it, ran ``make signoff`` at 8 threads from 06:02 to 09:40,
one uninterrupted run of 217 min 48 s, while run rebuild-spares, the
expected-failure run below and the CI run shared the machine for part of it.
It built and signed off all five configurations in turn and ran every own
check, and the command exited 0. ``signoff run signoff/cuckoo_reg_spares.toml
--release`` then ran on the same build in 20 min 58 s.

============================================ ====================================================
step                                         result
============================================ ====================================================
1.0 synthesis, layout and views              netlist and ``final.def`` byte-identical to those of
                                             run rebuild-spares
1.0 sign-off                                 SIGNOFF PASS, 30 checks passed, lock included
1.0 own checks                               all 11 PASS
ECO 1 synthesis, layout and views            netlist and ``final.def`` equal those of run
                                             rebuild-spares
ECO 1 sign-off                               SIGNOFF PASS, 32 checks passed
ECO 1 own checks                             all 8 PASS
grade stages and views                       ``final.def`` equals that of run rebuild-spares
grade sign-off                               SIGNOFF PASS, 32 checks passed
grade own checks, at 1.000 ns                all 8 PASS
grade gate on release 1.1's layout           failed, as it must
derivative layout and views                  ``final.def`` equals that of run rebuild-spares
derivative sign-off                          SIGNOFF PASS, 31 checks passed, the fault now
                                             caught on the frozen core
derivative own checks                        all 8 PASS
spare layout and views                       ``final.def``, ``final.v``, chains, spare table,
                                             abstract, the three timing models and the netlist
                                             byte-identical to those of run spares-signoff-1;
                                             ``views/1.4`` and ``spares/spare_cells.csv`` equal
                                             the built ones
spare layout sign-off                        SIGNOFF PASS, 32 checks passed, ``lock``,
                                             ``frozen``, ``faults``, ``rebuilt`` and ``record``
                                             (18 of 18) included
spare layout own checks                      all 8 of a layout PASS, the spare check and the
                                             table comparison PASS
spare check on a damaged copy                failed on the floating input, the missing cluster
                                             and the flop out of its chain, as it must
spare layout release bars                    ``--release``: SIGNOFF PASS, 32 checks passed
============================================ ====================================================

Every figure of the spare layout's sign-off report equals that of run
spares-signoff-1 but the simulator's run time (1.87 s against 1.93 s), so
the README's targets of release 1.4 hold for the release without change:

======================================== ==================== ====================
figure                                   release 1.3          release 1.4
======================================== ==================== ====================
die area                                 27,097.2 um2         27,097.2 um2
setup slack, ``func`` SS                 +29.8 ps             +83.2 ps
hold slack, worst (FF)                   +8.5 ps              +7.0 ps
static IR drop, VDD / VSS                1.39% / 1.27%        1.42% / 1.26%
power, workload at TT                    59.8 mW              60.6 mW
mean register latency at SS (own)        306.2 ps             308.4 ps
worst insertion delay at SS (own)        339.5 ps             346.4 ps
SLVT share (own)                         3.3%                 5.2%
latency, both channels                   312 cycles           312 cycles
======================================== ==================== ====================

Sign-off's ``equiv`` check of the final netlist passed on every
configuration with a note that it is not a full proof: for the spare layout,
929 of 36,708 compare points (resampler outputs) rest on 20,000 random
cycles, as 916 to 929 points did in every earlier release. The equivalence
of the placed netlist with 1.1's RTL in CI is a full proof.

Continuous integration
----------------------

``.ci/run`` (``make ci``) on a clean clone of commit 5077afc (the release
commit with two document fixes), with an empty HOME, passed in 19 min 50 s
while the release run shared the machine (run ci-1.4). Its last step ran the
derivative's and the spare layout's CI side by side after their shared
global placement: locked limits and design, the spare step and stitch, the
landing checks, the equivalence of both placed netlists with 1.1's RTL and
both early sign-offs, in about 7 minutes.

Expected failures
-----------------

``make check-own-bad`` ran on commit 688f16e (whose checks are those of the
release) in the build of run rebuild-spares, whose 1.0 layout is
byte-identical to the release's, with the release run's 1.0 sign-off report,
in 10 min 54 s. All 13 expected failures failed as they must, the floorplan
check's among them after its change to the row cap and frozen core.

Not rerun
---------

* The spare layout's placement and routed trials (spares-place-1 and
  spares-route-1 to 3) stand as recorded in ``spares.rst``. The release
  rebuilt only the settings that they decided.
* The own checks of the RTL (lane counts, the regenerated expected outputs,
  the solver unit bench) ran once, in ``make check-own``. The spare layout's
  own checks are the eight checks of a layout, the spare check and the
  table comparison.
