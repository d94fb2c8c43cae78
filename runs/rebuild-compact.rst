Rebuild with a second outline
=============================

Commit dc6f31a gave the flow a second outline for the compact derivative.
The layout's netlist and an extra settings file became variables
(``LAYOUT_NETLIST``, ``LAYOUT_SETTINGS``), the floorplan learnt a row cap and
gap weights, and the clock tree a named delay chain, all unused unless the
settings ask for them. Because ``flow/settings.tcl``, ``flow/floorplan.tcl``
and ``flow/clock_tree.tcl`` are part of the content stamps, the change
rebuilds releases 1.0, 1.1 and 1.2 from the floorplan on.

The machine had been replaced since the last release, so the reference was
built first on the new machine: a clean clone of commit a7124f9 (the last
commit before the derivative) ran ``make views eco-views grade-views`` at 8
threads in 41 min 35 s. Run rebuild-compact was then a clean clone of commit
dc6f31a with an empty build folder, running the same command at 8 threads in
42 min 40 s. The two builds were compared file by file:

==================================================== =============================================
files                                                dc6f31a against a7124f9
==================================================== =============================================
``synth/cuckoo_reg.v``, ``layout/final.def``,         byte-identical
``layout/final.v``, ``layout/scan_chains.txt``
``eco1/synth/cuckoo_reg.v``, ``eco1/cones.tcl``,      byte-identical
``eco1/layout/final.def``, ``final.v``, chains,
``eco1/design.json``
``grade/layout/final.def``, ``final.v``, chains,      byte-identical
``grade/design.json``
views of 1.0, 1.1 and 1.2: LEF, Liberty at SS, TT     byte-identical
and FF, netlist, both SDC files, scan chains
SPEF of the three views                               byte-identical once the ``*DATE`` line is left
                                                      out
GDS of the three views                                same layout (KLayout's ``LayoutDiff``)
committed ``views/``, ``views/1.1``, ``views/1.2``    equal the rebuilt ones
==================================================== =============================================

Releases 1.0, 1.1 and 1.2 are therefore unchanged by the second outline. The
clock check, which now bounds the mean register latency, read 307.8 ps on the
1.0 layout and 308.2 ps on the 1.1 and 1.2 layouts of the reference build.
Sign-off was not run on either build; the release run signs all four
configurations off.
