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
