Release 1.3
===========

Release 1.3 of ``cuckoo_reg`` is commit d412485, as the README's release
table gives it. It is the compact derivative (``compact.rst``): release 1.1's
function at 937.5 MHz laid out anew on an outline of 65% starting
utilization, with a die of 27,097.2 um2. Releases 1.0, 1.1 and 1.2 keep
their layouts.

Clean clone
-----------

A fresh clone of commit d412485, with an empty build folder, ran ``make
signoff`` at 8 threads from 00:45 to 03:52, one uninterrupted run of
186 min 38 s. It built and signed off all four configurations in turn and
ran every own check, and the command exited 0. The clone had no lock folder
beside it at first, so the 1.0 sign-off gave the lock check as not
applicable; a link to the lock folder was then laid beside the clone, the
lock check of ``signoff/cuckoo_reg.toml`` was run alone (3 of 3 items
passed), and the later sign-offs compared the lock themselves.
``signoff run signoff/cuckoo_reg_compact.toml --release`` then ran on the
same build in 20 min 50 s.

============================================ ====================================================
step                                         result
============================================ ====================================================
1.0 synthesis, layout and views              netlist, ``final.def`` and views equal those of run
                                             rebuild-compact
1.0 sign-off                                 SIGNOFF PASS, 29 checks passed (lock not applicable,
                                             then passed alone)
1.0 own checks                               all 11 PASS
ECO 1 synthesis, layout and views            equal those of run rebuild-compact
ECO 1 sign-off                               SIGNOFF PASS, 32 checks passed
ECO 1 own checks                             all 8 PASS
grade stages and views                       equal those of run rebuild-compact
grade sign-off                               SIGNOFF PASS, 32 checks passed
grade own checks, at 1.000 ns                all 8 PASS
grade gate on release 1.1's layout           failed, as it must
derivative layout and views                  ``final.def``, ``final.v``, chains, abstract, the
                                             three timing models, netlist, both constraint files
                                             and scan chains byte-identical to those of run
                                             compact-signoff-2, the SPEF but for its date line,
                                             the GDS in content; ``views/1.3`` equals the built
                                             ones
derivative sign-off                          SIGNOFF PASS, 31 checks passed, ``lock``,
                                             ``goals``, ``faults``, ``rebuilt`` and ``record``
                                             included
derivative own checks                        all 8 PASS
derivative release bars                      ``--release``: SIGNOFF PASS, 31 checks passed,
                                             ``record`` 18 of 18 items
============================================ ====================================================

Every figure of the derivative's sign-off report equals that of run
compact-signoff-2 but the simulator's run time, so the README's targets of
the derivative hold for the release without change:

======================================== ==================== ====================
figure                                   release 1.1          release 1.3
======================================== ==================== ====================
die area                                 32,393.3 um2         27,097.2 um2
setup slack, ``func`` SS                 +39.5 ps             +29.8 ps
hold slack, worst (FF)                   +7.0 ps              +8.5 ps
static IR drop, VDD / VSS                1.40% / 1.34%        1.39% / 1.27%
power, workload at TT                    60.2 mW              59.8 mW
mean register latency at SS (own)        308.2 ps             306.2 ps
worst insertion delay at SS (own)        338.1 ps             339.5 ps
SLVT share (own)                         3.5%                 3.3%
latency, both channels                   312 cycles           312 cycles
======================================== ==================== ====================

Continuous integration
----------------------

``.ci/run`` (``make ci``) on a clean clone of commit 16abfbc, with an empty
HOME, failed in the derivative's step: in a checkout with no lock folder
beside it, a sign-off run of the lock check alone judged nothing and failed.
Commit d412485 runs the lock and design checks together there. On a clean
clone of d412485 with an empty HOME, ``.ci/run`` passed in 21 min 5 s, while
the release run shared the machine; the derivative's steps (lock and
design, its flow through global placement with the landing checks, the
equivalence of its placed netlist with 1.1's RTL, and ``--early``) took
about 4 minutes of it when run alone.

Expected failures
-----------------

``make check-own-bad`` ran on commit d412485 in the build of run
rebuild-compact, whose 1.0 layout is byte-identical to the release's, with
the release run's 1.0 sign-off report, in 11 min 2 s. All 13 expected
failures failed as they must, among them the new bound of the clock check
on the mean register latency (``check-clocks-mean-bad``) and the floorplan
check, which now also prints the die area.

Not rerun
---------

* The derivative's placement runs (compact-place-1 and 2) and the routed
  trials (compact-route-1 to 3) stand as recorded in ``compact.rst``; the
  release rebuilt only the settings that they decided.
* The own checks of the RTL (lane counts, the regenerated expected outputs
  of both sources, the solver unit bench) ran once, in ``make check-own``;
  the derivative's own checks are the eight checks of a layout.
