Rebuild with the spare step
===========================

Commits e2b0e99 to 688f16e gave the flow a spare-cell step after global
placement, driven by the ``spare_grid`` setting, which is empty unless a
layout's settings give it. Global placement now also saves its result
before the stitch, so that another layout can go on from it, and the content
stamps write a temporary file of their own. Because ``flow/settings.tcl``
and ``flow/global_place.tcl`` are part of the content stamps, the change
rebuilds releases 1.0 to 1.3 from the floorplan on.

Run rebuild-spares was a clean clone of commit 688f16e with an empty build
folder, running ``make views eco-views grade-views compact-views`` at 8
threads in 60 min 14 s, beside other runs. Its results were compared file by
file with the build of release 1.3 (a clean clone of commit d412485, run
release-1.3), made on the same machine:

==================================================== =============================================
files                                                688f16e against d412485
==================================================== =============================================
``synth/cuckoo_reg.v``, ``layout/final.def``,         byte-identical
``layout/final.v``, ``layout/scan_chains.txt``
``eco1/synth/cuckoo_reg.v``, ``eco1/cones.tcl``,      byte-identical
``eco1/layout/final.def``, ``final.v``, chains,
``eco1/design.json``
``grade/layout/final.def``, ``final.v``, chains,      byte-identical
``grade/design.json``
``compact/layout/final.def``, ``final.v``, chains     byte-identical
views of 1.0, 1.1, 1.2 and 1.3: LEF, Liberty at SS,   byte-identical
TT and FF, netlist, both SDC files, scan chains
SPEF of the four views, under all four names          byte-identical once the ``*DATE`` line is left
                                                      out
GDS of the four views                                 same layout (KLayout's ``LayoutDiff``)
committed ``views/``, ``views/1.1``, ``views/1.2``,   equal the rebuilt ones (16 of 16 files)
``views/1.3``
==================================================== =============================================

Releases 1.0 to 1.3 are therefore unchanged by the spare step. Sign-off was
not run on this build; the release run signs all five configurations off.
