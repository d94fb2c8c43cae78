ECO 1
=====

ECO 1 makes the fit registers read as one record (release 1.1). It is a
functional change on the routed database of release 1.0, whose RTL, flow
scripts and sign-off configuration stay as they are, so that make still
rebuilds that database. The change and its scripts stand here.

==================== =========================================================================
file                 content
==================== =========================================================================
``eco1.patch``       the change of the RTL (``fit_queue``, ``register_file``, ``cuckoo_reg``),
                     the reference model, the test generator, the testbench and the design file
``design_file.py``   writes the design file of the patched copy, which names the copy's
                     sources, bench and model from the project's root
``cones.py``         finds the new registers, the registers whose cone reads them, and the
                     gates of those cones in the netlist of the patched copy
``eco1_edit.tcl``    copies those cells into the routed 1.0 database, removes the gates that
                     fed only the old cones, places the new cells, builds their clock leaves,
                     stitches them into the scan chains and reroutes incrementally
``eco1_route.tcl``   detailed route of the edit
``eco1_repair.tcl``  routed setup and hold repair, one session a mode
``eco1_finish.tcl``  fill, outputs and the final report
``eco1_picture.tcl`` picture of the edit's area
``eco1.mk``          the make rules, included by the Makefile
==================== =========================================================================

The stages run in this order:

1. ``make eco-sources`` copies ``rtl/``, ``model/``, ``tb/``,
   ``tests/cases/generate.py`` and ``design.json`` to ``build/eco1/src``,
   applies the patch there and writes ``build/eco1/design.json``.
2. ``make eco-synth`` synthesizes the copy's RTL with the script and settings
   of release 1.0.
3. ``make eco-gds`` finds the cones, then edits, routes, repairs and finishes
   ``build/layout/final.odb`` into ``build/eco1/layout`` and writes the GDS.
   Every cell of the start database is locked while the new cells are
   legalized and repaired, and fill is laid again under the prefix
   ``ECO1_FILLER_``.
4. ``make eco-views`` writes the hand-off views of the ECO's layout into
   ``build/eco1/views``, with the rules of the 1.0 views.
5. ``make eco-signoff`` runs the full sign-off of
   ``signoff/cuckoo_reg_eco1.toml``, and ``make eco-check-own`` the project's
   own checks of a layout on the ECO's build folder.

The cones are found by register names, which every synthesis keeps. A
register is taken as changed when it is new or when its fan-in cone in the
new netlist reads a new register; every other register is taken as unchanged,
and the equivalence check of the ECO's layout against the new netlist
confirms it. Gates that the RTL instantiates keep their names and are reused
from the layout. The cones of the new netlist are copied whole, so gates that
the layout already has in another form (the access decode, for example) come
in a second time.

The edit writes ``build/eco1/layout/edit.rpt`` with every removed cell, the
clock leaves and the chain insertions, and ``scan_chains.txt`` with the new
chains. The removed cells are listed under ``except`` in the ``[frozen]``
table of the ECO's sign-off configuration.

ECO 2
=====

ECO 2 numbers the fit records' lines from the swath start (``CONTROL`` bit
4, release 1.5). It is a metal-only change on the routed database of release
1.4, built from 1.4's spare cells, whose RTL, scripts and configuration stay
as they are.

============================== ======================================================================
file                           content
============================== ======================================================================
``eco2.patch``                 the change of the RTL (``register_file``, ``line_framing``,
                               ``measure_path``, ``solver``, ``cuckoo_reg``), the model, the test
                               generator, the testbench and the design file, applied after
                               ``eco1.patch``
``eco2.mk``                    the make rules of the copy, its synthesis and the layout stages
``eco2_bench.mk``              the regression of all runs, the regeneration check of
                               ``tests/cases/eco2``, their expected failures and the CI target
``regression_runs.py``         the run list of the regression, run by ``grade/phase_runs.py``
``eco2_edit.tcl``              the gate-level patch as a mapping table, spare by spare, and the
                               edit of 1.4's database; writes ``touched_nets.txt`` and the table of
                               used spares
``eco2_spares.csv``            that table, committed; ``make eco2-table`` refreshes it
``eco2_route.tcl``             the route of the touched nets alone, with every other net held
``eco2_wires.py``              the removal of lost branches, the splice and the checks of 1.4's
                               shapes from V5 up, on the DEF's text
``eco2_route_database.tcl``    the read-back of the routed DEF, with a wiring and DRC check
``eco2_finish.tcl``            outputs, extraction and the timing report of each new net
``eco2_picture.tcl``           picture of the change (``make eco2-picture``)
``clock_nets.py``              the clock nets whose wiring differs from 1.4's, which must be none
``compare_models.py``          the timing models of 1.5 against 1.4's, arc by arc and value by value
                               (``make eco2-models``)
============================== ======================================================================

``make eco2`` runs the edit, route, read-back and finish into
``build/eco2/layout`` and writes the GDS, ``make eco2-views`` the views,
``make eco2-signoff`` the full sign-off of ``signoff/cuckoo_reg_eco2.toml``,
and ``make eco2-check-own`` and ``make eco2-check-bad`` the project's own
checks and their expected failures. ``make eco2-models`` compares the
committed timing models of 1.5 with 1.4's, allowing 5 ps on any table value,
and ``make eco2-models-bad`` is its expected failure; both read committed
files only. The record is ``runs/eco2.rst``.
