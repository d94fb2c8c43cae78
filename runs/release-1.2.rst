Release 1.2
===========

Release 1.2 of ``cuckoo_reg`` is commit 7f2a6f4, as the README's release
table gives it. It is the 1.0 GHz grade (``grade.rst``): release 1.1's
function and layout closed again at a 1.000 ns core clock by a timing ECO on
the routed 1.1 database. Release 1.1 remains the 937.5 MHz layout.

Clean clone
-----------

On a fresh clone of commit a356b7e, with no build folder, ``make signoff``
at 8 threads built and signed off releases 1.0 and 1.1 and ran their own
checks, in 60 minutes. It then stopped in the grade's routed-timing gate,
whose clock check read the grade's design file before any rule had written
it. Commit 7f2a6f4 adds that file to the gate's prerequisites. Between the
two commits only ``grade/grade.mk``, ``grade/picture.tcl``, the message of
``check-period-bad``, the tools notes and documents changed, none of them an
input of the 1.0 or 1.1 build. The clone was fast-forwarded to 7f2a6f4, and
the remaining targets of ``make signoff`` (``make grade-signoff
grade-check-own grade-route-check-bad``) ran in the same build folder in
35 minutes and exited 0.

============================================ ====================================================
step                                         result
============================================ ====================================================
1.0 synthesis and layout                     netlist, ``final.def`` and views equal those of the
                                             working build (run rebuild-period)
1.0 sign-off                                 SIGNOFF PASS, 30 checks passed
1.0 own checks                               all 11 PASS
ECO 1 synthesis and layout                   netlist, ``final.def`` and views equal those of the
                                             working build
ECO 1 sign-off                               SIGNOFF PASS, 32 checks passed
ECO 1 own checks                             all 8 PASS
grade stages                                 ``swap.rpt``, the swapped cell list, the gate's
                                             timing and ``final.def`` equal those of run
                                             grade-signoff-1, the GDS in content
grade views                                  abstract, the three timing models, netlist, both
                                             constraint files and scan chains equal those of
                                             grade-signoff-1; ``views/1.2`` equals the built ones
grade sign-off                               SIGNOFF PASS, 32 checks passed, ``frozen``, ``goals``,
                                             ``faults``, ``rebuilt`` and ``record`` included
grade own checks, at 1.000 ns                all 8 PASS
grade gate on release 1.1's layout           failed at ``func SS -32.1``, as it must
============================================ ====================================================

Every figure of the grade's sign-off report equals that of run
grade-signoff-1 but the simulator's run time, so the README's targets of the
grade hold for the release without change:

======================================== ==================== ====================
figure                                   release 1.1          release 1.2
======================================== ==================== ====================
period of ``clk``                        1.0667 ns            1.000 ns
setup slack, ``func`` SS                 +39.5 ps             +6.0 ps
hold slack, ``func`` SS / TT / FF        +21.2 / +11.4 /      +19.6 / +11.4 /
                                         +7.0 ps              +6.9 ps
static IR drop, VDD / VSS                1.40% / 1.34%        1.48% / 1.41%
power, workload at TT                    60.2 mW              62.7 mW
placed cells                             58,961               58,970
die area                                 32,393.3 um2         32,393.3 um2
DRC violations                           0                    0
ECO: cells added / resized / moved       561 / 0 / 0          9 / 79 / 0
ECO: nets rerouted                       1,220                38
======================================== ==================== ====================

The own checks of the grade's layout gave the figures of the README: clock
insertion at SS at most 338.1 ps, skew 19.5 ps, mean 308.2 ps, pixel-port
registers 280.5 to 331.2 ps; SLVT 3.7% of the routed cells; ``feedback``
group at SS +32.0 ps at a clk period of 1000.000 ps, equal to the design
file's; chains of 1,455 to 1,503 flops shifted without error; the views read
back within 0.37 ps of sign-off in every mode and corner.

Release bars
------------

``signoff run signoff/cuckoo_reg_1ghz.toml -j 8 --release`` on the same
clean-clone build took 20 minutes::

    PASS  faults       1 of 1 items passed, 346 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cuckoo_reg-1ghz: 32 passed; not applicable: antenna, levels

``record`` passed with its 18 figures within 2% of ``runs/signoff.csv``, and
the fault ``release_1_1_layout_at_1ghz`` failed ``slack``, as it must. The
one row of ``signoff/pending`` (the solver saturation flag) lists no check
that failed here: ``mutants`` passed, with the survivors of 1.1.

Other checks
------------

``make ci`` passed on a clean clone of commit a356b7e with an empty HOME in
8 min 38 s, with the grade's lock, design and bench and its 112 phase runs
(111 pass, the listed ``fit_queue`` miss at phase 0 as listed). ``make
check-period-bad`` on the grade's layout timed it at 1,066.667 ps against a
design file at 937.5 ps, and the feedback group, the clock check and the
views check each failed on their period line, as they must. The remaining
expected failures of ``make check-own-bad`` were not run on this release;
they ran on 1.0 and 1.1 (``release-1.1.rst``), and the checks that they
cover are unchanged but for the period line.
