Rebuild with the router's own commands in step files
====================================================

The review of release 1.0 found that three flow stages called two of the
router's own commands, its clock tree repair and its repair of routed
timing, from ``flow/``. Commits 2e4e01e and 5717662 moved those calls into step
files under ``tools/steps``, which the stages source from the folder that
``FLOW_STEP_DIR`` names. The stages call the same repairs with the same
arguments in the same order, and the content stamps of the three stages
now include their step files.

Run rebuild-steps was a clean clone of commit 5717662 with an empty build
folder: ``make gds views`` at 8 threads, from synthesis to the views, in
about 7 minutes. Its results were compared with the build of release 1.0
(run signoff-full-4).

====================================== ============================================
file                                   against release 1.0
====================================== ============================================
``synth/cuckoo_reg.v``                 byte-identical
``layout/final.def``                   byte-identical
views: LEF, Liberty at SS, TT and FF,  byte-identical
netlist, both SDC files, scan chains
views: GDS (and ``layout/final.gds``)  same layout (KLayout's ``LayoutDiff``, no
                                       difference); the bytes differ only in the
                                       time stamps of the library and its 180 cells
views: SPEF, under all four names      byte-identical once the ``*DATE`` line is
                                       left out
====================================== ============================================

The 1.0 layout is therefore unchanged by the move. The GDS writer and the
SPEF writer stamp the time of the run, so those two files are compared by
content; nothing else differs.
