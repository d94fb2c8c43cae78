Rebuild with one core clock period variable
===========================================

Commit e05fe97 made the core clock period of ``constraints/func.sdc`` one
variable, ``CORE_PERIOD_PS``, read from the environment, with 1,066.667 ps
as its default. The sign-off configuration of the 1.0 GHz grade sets it to
1000 for its ``func`` mode; releases 1.0 and 1.1 leave it unset. Because the
file is part of the content stamps of synthesis, of every layout stage and
of the ECO 1 edit, the change rebuilds both releases from synthesis on.

Run rebuild-period was a clean clone of commit e05fe97 with an empty build
folder and the variable unset: ``make views eco-views`` at 8 threads, from
synthesis of the 1.0 RTL through the 1.0 flow, its views, ECO 1 and its
views, in 11 min 36 s. Its results were compared with the build of release
1.1 (runs signoff-full-4 and eco1-signoff-4, as rebuilt by run release-1.1).

==================================================== =============================================
files                                                against the releases
==================================================== =============================================
``synth/cuckoo_reg.v``, ``layout/final.def``,         byte-identical
``layout/final.v``, ``layout/scan_chains.txt``
1.0 views: LEF, Liberty at SS, TT and FF, netlist,    byte-identical
both SDC files, scan chains
``eco1/synth/cuckoo_reg.v``, ``eco1/cones.tcl``,      byte-identical
``eco1/layout/final.def``, ``final.v``, chains
1.1 views: LEF, Liberty at SS, TT and FF, netlist,    byte-identical
both SDC files, scan chains
SPEF of both releases                                 byte-identical once the ``*DATE`` line is left
                                                      out
``layout/final.gds`` and ``eco1/layout/final.gds``    same layout (KLayout's ``LayoutDiff``)
committed ``views/`` and ``views/1.1``                equal the rebuilt ones
==================================================== =============================================

Releases 1.0 and 1.1 are therefore unchanged by the variable. The own
checks of the feedback group, the clocks and the views, run on both
releases after the change, print the same figures as before with one line
added for the period that they timed (1,066.667 ps against 1,066.667 ps in
``design.json`` and in ECO 1's design file).
