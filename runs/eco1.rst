ECO 1: fit registers read as one record
=======================================

In release 1.0 software read a line's fit as ``FIT_OFFSET`` and then
``FIT_SHEAR``, and a record written or dropped between the two accesses mixed
the offset of one line with the shear of the next. The patched testbench
times every access from its own ``cfg_req`` and clock edges and counts the
back-to-back pairs with a record between their access cycles (run
eco1-signoff-2, bench logs):

=============== ================== ======================== =======
run             back-to-back pairs record between the two    share
=============== ================== ======================== =======
``workload``    28                 5                        17.9%
``p_bound``     96                 15                       15.6%
both            124                20                       16.1%
=============== ================== ======================== =======

One pair in six would have mixed two records in 1.0. In release 1.1 a
``FIT_OFFSET`` read captures the shear and the line word of the same record,
and ``FIT_SHEAR`` and the new ``FIT_LINE`` return the capture
(``doc/interface.rst``).

The change was made as a functional ECO on the routed database of release
1.0 (``eco/README.rst``). The 1.0 RTL, flow scripts and sign-off
configuration are unchanged, and make still rebuilds the 1.0 database
before it applies the ECO.

Patch
-----

``eco/cones.py`` compared the netlist of the patched copy with the routed
1.0 netlist by register name. It found 96 new registers and 32 changed ones
(``u_register_port.read_hold``, whose fan-in cone now reads the captured
registers), and 355 gates in their cones. The edit copied them into the
database and removed what had fed only the old ``read_hold`` inputs:

================================= =============================================================
figure (sign-off's ``frozen``)    eco1-signoff-2
================================= =============================================================
cells added                       459: 96 ``SDFHx1`` scan flops, 355 gates, 8 ``BUFx4`` clock
                                  leaves
cells removed                     182: 181 gates of the old ``read_hold`` cones and one buffer
                                  among them, each listed under ``except`` in ``[frozen]``
cells resized                     0
cells moved                       0 (goal: 0)
nets rerouted                     1,034 (goal: at most 1,100)
scan chains                       chain 6 from 1,455 to 1,503 flops, chain 7 from 1,448 to 1,496
fill                              laid again under ``ECO1_FILLER_``; the frozen check does not
                                  count fill
================================= =============================================================

The new flops sit under the ``cfg_*`` pins, between the register file and
the fit queue (``doc/images/eco1.png``, new cells in green).

.. image:: ../doc/images/eco1.png
   :width: 480

The routed repair in each mode found nothing to mend: the router's own
extraction read +34.2 ps of setup and +7.2 ps of hold before and after it.

Timing and clocks
-----------------

Slack is sign-off's, in ps. The 1.0 figures are those of run signoff-full-4.

======= ====== ============= ============= ============= =============
mode    corner setup, 1.0    setup, 1.1    hold, 1.0     hold, 1.1
======= ====== ============= ============= ============= =============
func    SS     +39.5         +39.5         +21.2         +21.2
func    FF     +225.3        +226.2        +7.0          +6.4
shift   SS     +7,282.4      +7,256.0      +21.1         +21.2
shift   FF     +7,585.6      +7,572.4      +7.0          +6.4
======= ====== ============= ============= ============= =============

The worst hold of 1.1 (+6.4 ps at FF, in both modes, since the scan input
is timed in both) is a scan hop between two of the new flops. The routed
repair mends hold only under +5 ps, as the 1.0 flow does.

Clock latency of ``clk`` at SS, from ``make check-clocks`` on each layout:

============================== ============= =============
figure                         1.0           1.1
============================== ============= =============
worst insertion delay          338.1 ps      340.3 ps
skew, registers and SRAM pins  19.5 ps       21.8 ps
mean register latency          307.8 ps      308.1 ps
pixel-port registers           280.5 to      280.5 to
                               331.2 ps      331.2 ps
sign-off's skew                16.5 ps       20.0 ps
============================== ============= =============

The latest sinks of 1.1 are new flops (``u_fit_queue.last_line``,
``u_register_file.captured_line``). Their leaves drive 12 sinks each over a
wider area than the tree's own leaves: ``eco1_clock_leaf_2`` loads 9.8 fF and
takes 55.2 ps at SS, late, where its neighbour ``clkbuf_leaf_409_clk`` loads
7.0 fF with 11 sinks and takes 51.7 ps. The margin to the 350 ps cap is
9.7 ps, 2.2 ps less than on 1.0. The parent nets that feed the new leaves
carry four (``clknet_4_13__f_clk``), three (``clknet_4_14__f_clk``) and one
(``clknet_4_11__f_clk``) more loads, and 993 of the 11,664 existing sinks arrive up to
4.7 ps later (0.3 ps on average over all of them). The latest existing sink
stays at 338.1 ps and the pixel-port window is unchanged.

Other sign-off figures of eco1-signoff-2: 58,859 placed cells, cell area
9,321.9 um2 (1.0: 9,266.7), power 60.2 mW, static IR drop 1.40% of VDD,
0 DRC violations, wire length 460,018 um (1.0: 457,024).

Run time
--------

On 8 threads, the ECO from the patched sources to its GDS took about one
minute: synthesis of the copy 22 s, cones 2 s, edit 4 s, detailed route
4 s, the two repair sessions about 15 s each, finish and GDS about 20 s.
The detailed route of the edit reached 0 violations in five iterations and
never stopped on an untouched net. The views of the ECO's layout took
about 2 minutes, its full sign-off 13 minutes and its own checks 4.

Trials
------

Three partial sign-offs of the first builds, and one full one, found what
the final run no longer has:

* ``FILLER_*`` under ``except`` matched nothing, because the frozen check
  does not count fill. The list now names only the removed gates.
* ``rst_n`` reached a gate with no buffer between (``electrical``). The
  cones had copied the reset synchronizer's bypass cell, which the RTL
  instantiates, and wired its copy to the port ahead of the port buffer.
  Cells that the RTL instantiates keep their names in every synthesis and
  are now taken from the layout.
* 212 nets had no parasitics (``parasitics``). The database keeps the
  brackets of a register's name escaped, and the new registers were made
  without, so the SPEF named instances that the netlist did not have.
* The first clock leaves put the new flops at 342.3 ps, 4 ps after any
  sink of 1.0, with all eight leaves on one parent net (39 loads). Groups
  drawn together by nearest centre, and no parent taking more than half of
  the leaves, brought them to 340.1 ps.
* Run eco1-signoff-1 failed only on its goal formula (a figure's own name)
  and on the missing record. Its worst hold was +5.8 ps at FF, on a scan
  hop between new leaves on different parent nets; each chain now takes
  whole clock groups, stitched one after another, which gave +6.4 ps.
  It also rerouted 1,023 nets, from which the goal's bound of 1,100 was set.

What was not done or not checked
--------------------------------

* The cones are copied whole, so gates that the layout already had in
  another form (the access decode and the ``answered`` term of the register
  port) came in a second time. The equivalence check proves the result, but
  the patch is larger than a hand-made one would be.
* The worst insertion delay grew by 2.2 ps and the worst FF hold fell by
  0.6 ps. Neither is near its limit, and neither was repaired further.
* The mutant draw of the ECO configuration holds one mutant of the capture
  (``fit_capture`` inverted, caught by ``test=lags``). Seven more faults of
  the capture, each tried by hand in a copy of the RTL, were each caught by
  at least one run; no other mutant draw was made. The draw's five survivors
  (26, 29, 97, 100 and 103) are those of release 1.0, in the resampler, the
  solver and the centering unit, whose reasons stand in
  ``runs/bench-mutants-1.rst``; none lies in a module that the ECO changed.
* The aimed reads of ``test=fit_queue`` meet one written and one dropped
  record, at one phase of ``cfg_clk`` against ``clk``.
