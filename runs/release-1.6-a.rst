Release run of 1.6, first attempt (release-1.6-a)
=================================================

A fresh clone of commit b5c2272, with an empty build folder and a link to the
lock folder beside it, ran ``make signoff THREADS=8`` on a machine on which no
earlier build was kept, from 16:16 on 2026-12-25. Run ci-1.6-3 shared the
machine for 19 minutes of it, and ci-1.6-4 for 20 more. The six
configurations of releases 1.0 to 1.5 passed. The run was stopped at 20:41,
while it wrote the power layout's views, so that the session's work could
land: at the pace seen, the whole run and the ``--release`` run would have
ended about 22:00, past the time left. Release 1.6 is therefore not made, and
this record gives what the run did.

Commit b5c2272 differs from the power layout's sign-off commit 7a91d6a in
documents, the run records and the reference model's ``LINE_COUNT`` edge
(``event-cycles.rst``); the RTL, the patches, the constraints and the flow
are the same.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - configuration
     - from, to
     - result
   * - 1.0 (``make signoff``'s first part)
     - 16:16, 16:58
     - flow to GDS and views; sign-off ``SIGNOFF PASS``, 30 checks, ``lock``
       and ``rebuilt`` among them; ``make check-own``: every check PASS
   * - ECO 1 (1.1)
     - 16:58, 17:46
     - ECO and views; ``SIGNOFF PASS``, 32 checks; ``make eco-check-own``:
       every check PASS
   * - grade (1.2)
     - 17:46, 18:41
     - timing ECO and views; ``SIGNOFF PASS``, 32 checks; ``make
       grade-check-own`` at 1.000 ns: every check PASS; ``make
       grade-route-check-bad`` failed on 1.1's layout, as it must
   * - derivative (1.3)
     - 18:41, 19:17
     - new layout and views; ``SIGNOFF PASS``, 31 checks; ``make
       compact-check-own``: every check PASS
   * - spare layout (1.4)
     - 19:17, 19:57
     - layout and views; ``SIGNOFF PASS``, 32 checks; ``make
       spares-check-own``: every check PASS, the spare table's comparison
       among them; ``make spares-check-bad`` failed on each damage, as it
       must
   * - ECO 2 (1.5)
     - 19:57, 20:34
     - metal-only change and views; ``SIGNOFF PASS``, 32 checks, ``frozen``,
       ``faults`` and ``record`` among them; ``make eco2-check-own``: every
       check PASS; ``make eco2-check-bad`` failed on each damage, as it must
   * - power layout (1.6)
     - 20:34, stopped
     - patched copy, synthesis, layout and views built; the abstract, the
       three timing models and the spare table byte-identical to
       ``views/1.6`` and ``spares/spare_cells.csv``; stopped at 20:41 before
       its sign-off

Every configuration that finished gave its recorded figures: setup and hold at
SS in ``func`` of +39.5 and +7.0 ps (1.0 and ECO 1), +6.0 and +6.9 ps (grade),
+29.8 and +8.5 ps (derivative), +83.2 and +7.0 ps (spare layout and ECO 2),
and the ``record`` checks compared every main figure with ``runs/signoff.csv``
within 2%. The views that the clone built are byte-identical to the committed
ones in ``views/``, ``views/1.1``, ``views/1.2``, ``views/1.3``,
``views/1.4``, ``views/1.5`` and ``views/1.6`` (abstract and the three timing
models of each), so the layouts of those releases rebuild exactly on this
machine.

Time
----

With ``THREADS`` at 8 and sign-off at ``-j 8``, a configuration took 42 (1.0),
48 (ECO 1), 55 (grade, with its phases and gate), 36 (derivative), 40 (spare
layout) and 37 (ECO 2) minutes, of which sign-off took 23 to 36 minutes,
``mutants`` being the last check to end in each. The layouts take a few
minutes each. At that pace the seven configurations need about five and a half
hours and the ``--release`` run 20 minutes more, which leaves no room in a
session that must land within six hours unless the run starts at once.
``SIGNOFF_JOBS`` (commit 69e94f2) lets a release run give sign-off more of the
15 cores, which the layout tools leave idle during sign-off; it was not tried
in a whole run.

Earlier attempts
----------------

* A clean clone of commit 43f20da was stopped in 1.0's sign-off at 15:47,
  after its ``lock`` and ``rebuilt`` checks had passed, to take the
  documents' corrections into the release.
* A clean clone of commit b45f550 was stopped in 1.0's sign-off at 16:11,
  when ``lock`` run on the working copy failed on that commit's edit of
  ECO 1's and ECO 2's patches (``event-cycles.rst``).
