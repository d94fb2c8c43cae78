Release 1.5
===========

Release 1.5 of ``cuckoo_reg`` is commit 2eed6d8, as the README's release
table gives it. It is release 1.4 with ECO 2 (``eco2.rst``): ``CONTROL`` bit
4 (``SWATH_LINES``) numbers the fit records' lines from the swath start, as a
metal-only change on 1.4's routed database built from 13 of its spare cells.
Releases 1.0 to 1.4 keep their layouts.

Clean clone
-----------

A fresh clone of commit eaba74a, with an empty build folder and a link to the
lock folder beside it, ran ``make signoff`` at 8 threads from 21:00 to 00:54,
233 min 44 s, while runs eco2-models-1 and ci-1.5-2 shared the machine for
part of it. It built and signed off 1.0, ECO 1, the grade, the derivative and
the spare layout in turn, each with its own checks, built ECO 2's layout and
views, and then stopped at ECO 2's sign-off: every check but ``lock`` and
``rebuilt`` failed, because ``build/eco2/design.json`` and the patched copy's
synthesis had not been built. The ``--release`` run that followed in the
same script failed the same way in 11 s. ECO 2's layout starts from 1.4's
database and never needs those files, and in the build of runs
eco2-signoff-1 and 2 other targets had made them first.

Commit 2eed6d8 makes both prerequisites of ``make eco2-signoff``. The clone
was moved to that commit, which also brings the model comparison of commit
8bea550 into ECO 2's own checks and CI; the other changes since eaba74a are
documents. The
steps of ``make signoff`` after the spare layout's (``make eco2-signoff``,
``make eco2-check-own``, ``make eco2-check-bad``) then ran on the same build
from 00:55 to 01:34, 38 min 43 s, with run ci-1.5-3 beside them for 22
minutes, and exited 0. They synthesized the patched copy and made nothing
else again: ECO 2's edit, route and views kept the files of the first part,
since none of their inputs changed. ``signoff run
signoff/cuckoo_reg_eco2.toml --release`` then ran on the same build in
19 min 39 s and exited 0. So ``make signoff`` did not run whole in one
command at the release commit; its two parts cover each of its steps once.

============================================ ====================================================
step                                         result
============================================ ====================================================
1.0 synthesis, layout and views              netlist, ``final.def``, ``final.v``, scan chains,
                                             abstract and timing models byte-identical to
                                             release 1.4's build; GDS and SPEF equal but for
                                             their dates
1.0 sign-off                                 SIGNOFF PASS, 30 checks passed, lock included
1.0 own checks                               all PASS, as in release 1.4's run
ECO 1 layout and views                       the same files byte-identical to release 1.4's
                                             build, GDS and SPEF but for their dates
ECO 1 sign-off                               SIGNOFF PASS, 32 checks passed
ECO 1 own checks                             all PASS
grade stages and views                       the same files byte-identical to release 1.4's
                                             build, GDS and SPEF but for their dates
grade sign-off                               SIGNOFF PASS, 32 checks passed
grade own checks, at 1.000 ns                all PASS
grade gate on release 1.1's layout           failed, as it must
derivative layout and views                  the same files byte-identical to release 1.4's
                                             build, GDS and SPEF but for their dates
derivative sign-off                          SIGNOFF PASS, 31 checks passed
derivative own checks                        all PASS
spare layout and views                       the same files byte-identical to release 1.4's
                                             build, GDS and SPEF but for their dates
spare layout sign-off                        SIGNOFF PASS, 32 checks passed
spare layout own checks                      all PASS, the spare check and the table
                                             comparison included
spare check on damaged copies                failed on each damage, as it must
ECO 2 patched copy and synthesis             47,530 cells; netlist byte-identical to that of run
                                             eco2-signoff-2's build
ECO 2 layout and views                       ``final.def`` (md5 e80a72cb...), ``final.v``, the
                                             tables of rerouted nets and used spares, the
                                             abstract, the timing models, constraints, scan view
                                             and netlist byte-identical to those of run
                                             eco2-signoff-2's build, GDS and SPEF but for their
                                             dates; ``views/1.5`` equals the built views
ECO 2 sign-off                               SIGNOFF PASS, 32 checks passed, ``lock``,
                                             ``frozen``, ``faults``, ``rebuilt`` and ``record``
                                             included
ECO 2 own checks                             all PASS: clock at SS mean 308.4 ps, worst
                                             insertion 346.4 ps, skew 28.3 ps; 0 of 989 clock
                                             nets differ from 1.4's; 13 of 741 spares used as
                                             the table gives; the timing models within 2.18,
                                             1.44 and 1.02 ps of 1.4's at SS, TT and FF
ECO 2 expected failures                      the spare check without the table of used spares,
                                             the clock net listing on a moved clock wire and
                                             the model comparison on a damaged model failed,
                                             as they must
ECO 2 release bars                           ``--release``: SIGNOFF PASS, 32 checks passed
============================================ ====================================================

The comparison with release 1.4's build (the clean clone of commit 773349e)
covered ``final.def``, ``final.v``, ``final.gds``, ``scan_chains.txt``, the
abstract, the three timing models and the SPEF of each of the five layouts,
and the synthesized netlist. The GDS files were compared record by record
with the dates of their library and structure headers blanked, and the SPEF
files without their ``*DATE`` line; every other byte was equal. The own
checks printed the same number of passing checks per configuration as in
release 1.4's run, and no check printed a failure.

The release bars' run printed, in part::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  frozen       14 of 14 items passed, 332 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  slack        36 of 36 items passed, 295 s
    PASS  drc          3 of 3 items passed, 754 s
    PASS  faults       2 of 2 items passed, 262 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cuckoo_reg-eco2: 32 passed; not applicable: antenna, levels

Every figure of ECO 2's sign-off equals the row of run eco2-signoff-2 in
``runs/signoff.csv`` (the ``record`` check compared 18 of 18), so the
README's targets of ECO 2 hold for the release without change:

======================================== ==================== ====================
figure                                   release 1.4          release 1.5
======================================== ==================== ====================
die area                                 27,097.2 um2         27,097.2 um2
setup slack, ``func`` SS                 +83.2 ps             +83.2 ps
hold slack, worst (FF)                   +7.0 ps              +7.0 ps
power, workload at TT                    60.56 mW             60.56 mW
standard-cell area                       9,423.4 um2          9,423.4 um2
wire length                              432,628 um           432,987 um
timed endpoints                          49,795               49,799
synthesized cells (equivalence netlist)  47,330               47,530
latency, both channels                   312 cycles           312 cycles
======================================== ==================== ====================

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 2eed6d8, with an empty HOME, passed in
22 min 22 s while the release run shared the machine (run ci-1.5-3). It
includes ``make eco2-ci`` with the model comparison and its expected failure.
On a clean clone of commit 6d06db4, which adds only this record and the
README's release rows, it passed again in 19 min 50 s on an idle machine
(run ci-1.5-4).

Not rerun
---------

* ECO 2's routed trials (eco2-route-1 to 3) stand as recorded in
  ``eco2.rst``; the release rebuilt only the stages that they decided.
* ``make eco2-regression`` (13 runs) and the regeneration check of
  ``tests/cases/eco2`` ran in CI (run ci-1.5-3), not in the release build.
