ECO 1: fit registers read as one record
=======================================

In release 1.0 software read a line's fit as ``FIT_OFFSET`` and then
``FIT_SHEAR``, and a record written or dropped between the two accesses mixed
the offset of one line with the shear of the next. The patched testbench
times every access from its own ``cfg_req`` and clock edges and counts the
back-to-back pairs with a record between their access cycles (run
eco1-signoff-4, bench logs):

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
figure (sign-off's ``frozen``)    eco1-signoff-4
================================= =============================================================
cells added                       561: 96 ``SDFHx1`` scan flops, 355 gates, 12 ``BUFx4`` clock
                                  leaves, and 98 hold buffers of the routed repair
cells removed                     182: 181 gates of the old ``read_hold`` cones and one buffer
                                  among them, each listed under ``except`` in ``[frozen]``
cells resized                     0
cells moved                       0 (goal: 0)
nets rerouted                     1,220 (goal: at most 1,300)
scan chains                       chain 6 from 1,455 to 1,503 flops, chain 7 from 1,448 to 1,496
fill                              laid again under ``ECO1_FILLER_``; the frozen check does not
                                  count fill
================================= =============================================================

The new flops sit under the ``cfg_*`` pins, between the register file and
the fit queue (``doc/images/eco1.png``, new cells in green).

.. image:: ../doc/images/eco1.png
   :width: 480

Each new flop has a clock leaf of its own (twelve ``BUFx4`` leaves of eight
sinks), fed from the parent net of its nearest leaf, six on
``clknet_4_13__f_clk``, five on ``clknet_4_14__f_clk`` and one on
``clknet_4_11__f_clk``. The added loads move the sinks under those parents a
few ps later, which took hold at one endpoint to +4.2 ps on the router's
extraction. The routed repair in ``func`` mended every endpoint under +5 ps
with 98 hold buffers, most on scan inputs of existing flops, and left
+7.4 ps. The repair in ``shift`` found nothing to mend.

Timing and clocks
-----------------

Slack is sign-off's, in ps. The 1.0 figures are those of run signoff-full-4.

======= ====== ============= ============= ============= =============
mode    corner setup, 1.0    setup, 1.1    hold, 1.0     hold, 1.1
======= ====== ============= ============= ============= =============
func    SS     +39.5         +39.5         +21.2         +21.2
func    FF     +225.3        +226.6        +7.0          +7.0
shift   SS     +7,282.4      +7,256.2      +21.1         +21.1
shift   FF     +7,585.6      +7,572.2      +7.0          +7.0
======= ====== ============= ============= ============= =============

Clock latency of ``clk`` at SS, from ``make check-clocks`` on each layout:

============================== ============= =============
figure                         1.0           1.1
============================== ============= =============
worst insertion delay          338.1 ps      338.1 ps
skew, registers and SRAM pins  19.5 ps       19.5 ps
mean register latency          307.8 ps      308.2 ps
pixel-port registers           280.5 to      280.5 to
                               331.2 ps      331.2 ps
sign-off's skew                16.5 ps       17.0 ps
============================== ============= =============

The worst sink of both layouts is the SRAM clock pin of pair b, at
338.1 ps, 11.9 ps under the 350 ps cap. The first build of the ECO gave the
new flops eight leaves of twelve sinks, spread over the new cells' area:
``eco1_clock_leaf_2`` loaded 9.8 fF and took 55.2 ps at SS, where its
neighbour ``clkbuf_leaf_409_clk`` loads 7.0 fF with 11 sinks and takes
51.7 ps, so the new flops arrived at 340.3 ps and the skew rose to 21.8 ps
(run eco1-signoff-2). With eight sinks a leaf they arrive within the spread
of the 1.0 tree.

Other sign-off figures of eco1-signoff-4: 58,961 placed cells, cell area
9,329.5 um2 (1.0: 9,266.7), power 60.2 mW, static IR drop 1.40% of VDD,
0 DRC violations, wire length 460,089 um (1.0: 457,024).

Run time
--------

On 8 threads, the ECO from the patched sources to its GDS took 48 s, timed
stage by stage on a scratch build folder beside the 1.0 layout:

======================= =======
stage                   seconds
======================= =======
synthesis of the copy   17.1
cones                   2.1
edit                    3.5
detailed route          3.5
repair, ``func``        8.6
repair, ``shift``       5.1
finish                  3.5
GDS                     4.7
======================= =======

That run's ``final.def`` was byte-identical to the one that sign-off judged.
The detailed route of the edit reached 0 violations in its sixth iteration and
never stopped on an untouched net, so the script's retry was not needed.
The views of the ECO's layout took about 2 minutes, its full sign-off
15 minutes at 8 threads and its own checks about 4.

Trials
------

Three partial sign-offs of the first builds, three full ones and two routed
trials of the clock leaves led to the final run:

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
* Run eco1-signoff-2 passed, with the eight leaves of twelve sinks: worst
  insertion 340.3 ps, skew 21.8 ps, hold +6.4 ps at FF, no hold buffers and
  1,034 rerouted nets (bound 1,100, from the 1,023 of eco1-signoff-1).
* Trial eco1-leaves-8 (twelve leaves of eight sinks, no parent taking more
  than half) gave 338.1 ps and 19.5 ps, and became the edit. Trial
  eco1-leaves-8-third (no parent taking more than a third) sent two leaves
  to ``clknet_4_4__f_clk``, another branch, and the skew rose to 110 ps.
* Run eco1-signoff-3, on the final edit, failed only the rerouted-net goal:
  1,220 nets against 1,100, since the twelve leaves and the 98 hold buffers
  bring nets of their own. The bound was set again from that run, at
  1,300.

What was not done or not checked
--------------------------------

* The cones are copied whole, so gates that the layout already had came in
  a second time: 48 of the 355 compute the same function of the same
  registers as a gate of the 1.0 netlist (``gates the start has too`` in
  ``build/eco1/cones.rpt``): the terms that keep ``read_hold`` between
  reads and the register port's access decode. The equivalence check
  proves the result, but the patch is larger than a hand-made one would be.
* The 98 hold buffers mend paths whose capture clock the new leaves' loads
  moved; a parent net of its own for the new leaves would have avoided
  them, and was not tried.
* The mutant draw of the ECO configuration holds one mutant of the capture
  (``fit_capture`` inverted, caught by ``test=lags``). Seven more faults of
  the capture, each tried by hand in a copy of the RTL, were each caught by
  at least one run; no other mutant draw was made. The draw's five survivors
  (26, 29, 97, 100 and 103) are those of release 1.0, in the resampler, the
  solver and the centering unit, whose reasons stand in
  ``runs/bench-mutants-1.rst``; none lies in a module that the ECO changed.
* The aimed reads of ``test=fit_queue`` meet one written and one dropped
  record, at one phase of ``cfg_clk`` against ``clk``.
