Power layout
============

Release 1.6 is release 1.5's function laid out again for lower power in
``build/power``, by the spare layout's flow and floorplan from the floorplan
on (``make power-gds``). ``power/settings.tcl`` reads the spare layout's
settings and sets the tree, the delay chain and the recovery. The layout has
three stages of its own. Its floorplan (``power/floorplan.tcl``) places the
pins as 1.5 has them. Its clock tree stage (``power/clock_tree.tcl``) runs
the flow's tree, moves the SRAM clock buffers and stitches the scan chains
again leaf by leaf. A stage after the routed hold repair
(``power/power_recovery.tcl``) sizes the delay chain on the routed tree and
recovers power, and the layout's finish (``power/finish.tcl``) starts from
its database. Every other layout runs the same commands as before: the
Makefile's new variables (``FLOORPLAN_SCRIPT``, ``FLOORPLAN_READS``,
``CLOCK_TREE_SCRIPT``, ``CLOCK_TREE_READS``, ``FINISH_SCRIPT``,
``FINISH_INPUT``) default to the flow's scripts and to ``route_shift_hold``.
``make -n -B`` of the layouts of 1.0, ECO 1, the grade, the compact
derivative and the spare layout printed the same commands, byte for byte,
with the Makefile before and after the change.

Power is the sign-off power check at TT in ``func`` over the sustained window
of the workload run (``signoff/cuckoo_reg_power.toml``, ``--only power``),
split by class and unit with ``power/unit_power.py``. The block's own power is
``power_mw`` less the SRAMs. Until the patched netlist was built, ECO 2's
synthesized netlist stood in for it; it has the same function and no new
gates, so those runs show what the layout alone saves. Each trial lies in
``build/powertrial/NAME`` with its ``measure`` folder. Layouts were made at 4
or 8 threads and take 3 to 5 minutes.

Where 1.5's power goes
----------------------

Release 1.5's layout in the window (run folder ``build/measure/eco2-window``)
draws 32.49 mW of its own: the clock network 6.14 mW (964 tree cells),
register internal power 16.45 mW, logic 9.90 mW, with 1.37 mW in 7,712 hold
buffers and 1.43 mW in 1,980 repair buffers. The tree's 6.1 mW is 2.5 mW
of internal power in its buffers and 3.6 mW of switching on its nets, which
drive the register clock pins.

The hold buffers were traced from 1.5's database
(``build/eco2/layout/final.odb``) to the pins that they delay, and counted by
the stage that placed them in 1.4's build (``build/spares/layout``):

=============================================== ======= ==================================================
group                                           buffers reason
=============================================== ======= ==================================================
scan paths, QN to the next flop's SI            3,321   the chains were stitched by location before the
                                                        tree; the SI hold check is timed in ``func`` too
register to register data paths                 3,362   skew between leaves, at SS and FF, with the 10 ps
                                                        margin of the global-route repair
SRAM inputs (``wd`` 928, ``addr`` 64, ``ce`` 4) 996     the SRAM's 50 ps hold window, and SRAM clock pins
                                                        that came last of all sinks
input ports to registers                        33      the ports' zero minimum delay
=============================================== ======= ==================================================

By stage: 189 at the clock tree, 6,060 at global route (``func``), 1,463 in
shift mode, and none after routing. Of the 11,783 scan paths, the 3,253
within one leaf needed no buffer at all, while 2,375 of the 8,530 between
leaves took 3,303.

Runs on ECO 2's netlist
-----------------------

Run standin-1 was the spare layout's settings alone, laid out from the
floorplan. Its tree came out 60 ps later than 1.4's (285 ps before the
chain, eight levels and 1,092 buffers), so with the spare layout's chain the
clock check read a mean of 370.2 ps and failed. The flow alone saved
0.36 mW, mostly in hold buffers (7,199).

Run restitch-1 stitched each chain again right after the tree: the same
flops and ends, the leaves of a chain west to east by their flops' mean x,
and a chain's flops on one leaf next to each other. That cut the scan paths
between leaves from 8,738 to 1,194, and the hold buffers from 7,199 to
4,714::

    scan restitch: 8738 scan paths between leaves before, 1194 after, 17 buffers removed

The same run lowered the global-route hold margin from 10 to 5 ps. It saved
no functional hold buffer, and the routed balance of the tree was then undone
because its round took hold to -5.3 ps, which left the skew at
29.9 ps. The margin went back to the flow's 10 ps.

The tree was built alone on restitch-1's placement with several leaf limits
(``build/powertrial/cts``, placement estimates at SS with the tree repair):

============================== ======= ====== ========== ===============
leaves (sinks, diameter)       buffers levels skew (ps)  clock (mW, SS)
============================== ======= ====== ========== ===============
16, 20 um (the flow's)         1,092   8      13.1       5.75
20, 25 um                      821     6      13.8       5.51
24, 25 um                      703     6      10.7       5.28
24, 30 um                      701     8      15.0       5.18
32, 40 um                      655     7      20.8       5.03
16, 20 um, BUFx4 and BUFx8     1,099   7      10.9       5.62
============================== ======= ====== ========== ===============

Leaves of 24 sinks within 25 um were taken, the largest that kept the skew
under the flow's. A tighter ``-max_skew`` (10 ps) gave the same tree on the
patched netlist. Run tree-1
(three ``BUFx2`` in the chain) read 720 tree cells and 5.56 mW in the
clock tree, 0.38 mW less, but its routed mean came 10 ps above the placement
estimate (335.8 ps), and its SRAM clock pins came last again, with 1,534
hold buffers on ``wd``.

Each SRAM clock buffer is therefore fed from the level of the tree, and
given the size, that bring its pin nearest the mean late arrival of the
registers. Aimed at the registers' mean latency (run tree-3), the SRAM pins
came 10 ps under the earliest register and the skew read 43.4 ps, so the
aim is the late-arrival mean, which keeps them inside the registers' spread.
Run tree-4, with two ``BUFx2``, passed the clock check with a mean of
309.6 ps, insertion 343.2 ps and skew 23.2 ps.

Power recovery
--------------

The recovery sizes data-path cells down on extracted wires
(``repair_timing -recover_power``), routes the nets of every changed cell
again, mends setup where the new routes took it under 4 ps and hold only
where it fell under the routed 5 ps. The clock tree, the chain, the clock
gates, the registers and the spares are ``dont_touch`` for it. The router's
own recovery on the routed layout only recovers when the worst slack is 1%
of the period above its margin; on tree-1's layout it repaired setup upward
instead and added 269 hold buffers, so it is not used.

A round whose estimate leaves one end just under its aim is taken back
whole: on tree-4's layout at a 5 ps aim the estimate ended at +4.41 ps, with
0.4% of the area saved, and nothing was kept. At aims of 3 and 5 ps every
round there was taken back, 0.2 to 0.6 ps short. On tree-1's layout an aim of 3 ps held (run recovm3): 2,652 cells
changed (1,329 smaller, 1,143 to LVT, 179 larger), the area fell by 0.25%
and the block by 0.12 mW, with setup at +3.25 ps. The stage now tries aims
of 8, 11 and 14 ps in turn and counts ends as misses only under 4 ps. The
swaps to LVT are slower, so none costs a hold buffer, and no hold repair ran
after any recovery.

Runs on the patched netlist
---------------------------

The patched netlist (``build/power/synth/cuckoo_reg.v``, 45,962 cells, 79
clock gates) was laid out before its notes called it final, from a copy, in
runs patched-1 and patched-2. Its placement put the ``cfg_clk`` spares in
clusters 16 and 10, as in 1.4's table. The gates add a level: the tree
alone came to 275.0 ps. With two ``BUFx2`` the routed mean was 317.3 ps and
the latest register 356.1 ps, over the cap, 38.8 ps above the mean, in the
subtrees of the resampler's clock gates (``u_resample_gate`` covers 1,796
registers over a radius of 103 um). The placement estimates of the chain
were:

================================================== ==============
chain, from the ``clk`` pin                        estimate (ps)
================================================== ==============
``BUFx3``, ``BUFx4``                               315.8
``BUFx2``, ``BUFx4``                               317.4
``BUFx3``, ``BUFx2_SL``                            318.0
``BUFx2``, ``BUFx2_SL``                            319.6
``BUFx4``, ``BUFx4``                               323.8
``BUFx2_SL``, ``BUFx2``                            325.4
``BUFx2``, ``BUFx2`` (run patched-1, routed 317.3) 328.7
================================================== ==============

The clock gates already stand by their registers: on patched-2's layout
every one of the 79 lies within 10 um of its registers' centroid, except the
reflected buffer's even and odd gates (15.5 and 20.5 um) and the
resampler's main gate (16.2 um), whose registers spread 79 to 103 um
around it. No gate was moved.

Run patched-2 took ``BUFx2`` and ``BUFx2_SL``. The routed mean fell by
13.6 ps where the estimate fell by 9.1, to 303.7 ps, with insertion
342.3 ps, skew 31.2 ps and pixel-port registers from 275.8 to 331.5 ps. A
chain whose estimate lies between the two would aim nearer 310 ps, but the
latest register stands 38.6 ps above the mean, so a mean of 310 ps leaves the
insertion delay 1.4 ps under its cap, and the measured chain was kept. Its
recovery held at the 14 ps aim: 1,791 cells changed (986 smaller, 624 to
LVT, 193 larger) and setup rose from +8.4 to +12.2 ps. Sign-off's slack and
clock checks passed on it, but the electrical check failed::

    fail slew/func/SS: 2 pins over; worst rebuffer3099/A 0.3971 ns (at most 0.32), rebuffer3098/Y 0.3788 ns (at most 0.32)

The two are an inverter chain of 60 um to an output port that the recovery
had swapped from SLVT to LVT. The routed repair after the recovery now runs
every time, for the limits as well as for setup, and it mended that net with
one resized cell and one buffer.

Pins
----

The views of that layout showed 709 lines of the abstract different from
1.5's: the flow's pin placer follows the netlist, and the patched netlist
moved the pins, which the frozen pins of the sign-off configuration forbid.
(The stand-in runs had ECO 2's netlist and were not compared.) The power
layout's floorplan (``power/floorplan.tcl``) therefore places every signal
pin as 1.5's routed DEF has it, on its layer, size, centre and status, and
stops where a port is missing from that DEF or a pin ends elsewhere::

    pins: 721 signal pins placed as in build/eco2/layout/final.def

The signal pins of the new floorplan's DEF match 1.5's line for line. With
a copy of that DEF missing ``trans_in_data[5]`` the stage stopped as it
should (``build/powertrial/pins-bad``)::

    Error: floorplan.tcl, 59 pins: 720 in build/powertrial/pins-bad/missing_pin.def, 721 signal ports, 0 placed elsewhere:

Final layout
------------

The final layout is ``make power-gds`` in ``build/power`` from the committed
files, on the netlist that its notes call final (byte-identical to the one
of patched-1 and patched-2). With 1.5's pins the placement changed, and its
tree alone came to 267.1 ps with 1,013 buffers. Run final-3, with patched-2's
chain, read a routed mean of 324.7 ps against an estimate of 313.1, and
failed the clock check::

    mean register latency                          324.7 ps, +14.7 ps from 310  (310 within 10 ps at SS)
    missed at SS: insertion delay, mean register latency, latest pixel port register

The chain was sized again from that routed mean to a single ``BUFx2`` at
the root (run final-4), and the mean fell to 298.6 ps, 11.4 ps under the
aim, although the placement estimates after the tree stage differed by
0.2 ps (315.8 and 316.0 ps). The routed mean cannot be sized from the
estimate on this tree, so the recovery stage now sizes each stage of the
chain first, on the routed and extracted tree: every choice of
``BUFx2``, ``BUFx2_SL`` and ``BUFx4`` for each of the two stages is timed,
and the one nearest 310 ps is routed. Run final-5 built two ``BUFx2`` and
the stage chose::

    delay chain: BUFx4_ASAP7_75t_L, BUFx2_ASAP7_75t_SL, routed mean 318.2 ps (318.0 ps as timed before its route)

which was the fastest of the nine. The recovery then held at the 8 ps aim
and changed 3,272 cells, with setup from +60.3 to +5.9 ps and hold at
+5.9 ps. The clock check passed:

============================================ ============ ============
figure at SS                                 1.5          final-5
============================================ ============ ============
mean register latency (ps)                   308.4        317.1
worst insertion delay (ps)                   346.4        346.9
skew, registers and SRAMs (ps)               28.3         26.8
pixel-port registers (ps)                    279.8 to     288.9 to
                                             335.8        342.9
============================================ ============ ============

The mean lies 7.1 ps above 310, within the contract's 10 ps but outside the
5 ps aim, and the latest register stands 29.8 ps above it.

Its power in the window (``build/powertrial/final-5/measure``,
``power_mw=62.965``) against 1.5's and the stand-in runs:

============================== ========== ========== ========== ==========
figure (mW, cells)             1.5        standin-1  tree-4     final-5
============================== ========== ========== ========== ==========
netlist                        ECO 2      ECO 2      ECO 2      patched
block's own power              32.49      32.13      31.50      25.66
clock network                  6.14       5.89       5.64       4.43
tree cells                     964        1,110      719        1,028
registers                      16.45      16.52      16.35      12.32
logic                          9.90       9.72       9.51       8.92
hold buffers                   1.37       1.17       1.07       0.97
hold buffer count              7,712      7,199      5,617      5,481
repair buffers                 1.43       1.43       1.36       1.25
cells                          59,262     59,003     57,008     55,606
============================== ========== ========== ========== ==========

The block's own power falls by 6.83 mW (21.0%) against 1.5's 32.49 mW, and
lies 3.58 mW under the 29.24 mW target. On ECO 2's netlist the layout alone
saved 0.99 mW (run tree-4), and the recovery a further 0.12 mW where it held
(run recovm3). The rest is the patch's: the registers alone fell by 4.1 mW.

The hold buffers of the final layout by the pins that they delay:

=============================================== ======= =======
group                                           1.5     final-5
=============================================== ======= =======
scan paths                                      3,321   637
register to register data paths                 3,362   3,322
SRAM inputs                                     996     1,191
input ports                                     33      16
output ports                                    0       315
=============================================== ======= =======

The output group is new: 315 buffers before ``refl_out_data`` (217),
``fit_data`` (88) and the line and swath flags, whose hold counts from the
mean clock arrival with a zero minimum delay. Its cause was not traced.

Final layout on the committed flow
----------------------------------

Two changes followed final-5. The floorplan now takes the pins from 1.5's
committed abstract (``views/1.5/cuckoo_reg.lef``) rather than from 1.5's
routed DEF, so that the power layout needs no build of 1.5 before its
floorplan, in CI too; the pins section of the floorplan DEF came out equal
to 1.5's. The chain's sizing became a stage of its own
(``power/clock_chain.tcl``, database ``clock_chain.odb``), ahead of the
recovery, which therefore leaves the chain alone, and the choices gained a
``BUFx4`` in SLVT, a ``BUFx6f`` and a ``BUFx8``, since the stage that drives
the tree's root buffer is slow into its input. Run final-7 chose::

    delay chain: BUFx6f_ASAP7_75t_L, BUFx8_ASAP7_75t_L, routed mean 310.7 ps (310.5 ps as timed before its route)

Its full sign-off was started twice. The first attempt (run power-signoff-1)
stopped when the disk filled up with trial databases, and the second (run
power-signoff-2) failed the RTL check::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The patch gates each of the resampler's three window slots on a clock of
its own, and the window was an unpacked array, which is read as a memory
with three write clocks that the check cannot map. The window became a
packed array (commit 3d9d9b2). Synthesis gave the same netlist but for the
names of the window's 768 registers, so the layout was built again (run
final-8, chain ``BUFx2_SL``, ``BUFx6f``, routed mean 310.1 ps). Its
recovery stage then read as::

    before recovery
    worst slack max 79.08
    worst slack min -28.00
    after recovery, setup aim 8 ps
    worst slack max -3.12

because, split from the chain's stage, it had started on a database with no
parasitics loaded, and had sized 2,435 cells on timing without wires. The
stage now extracts first (commit 7a91d6a). Run final-9 is the result:

======================================== ==============================================
stage                                    final-9 (``build/power/layout``)
======================================== ==============================================
delay chain                              ``BUFx2_SL``, ``BUFx6f``, routed mean 310.1 ps
recovery                                 2,754 cells at the 14 ps aim, 6,501 nets routed
                                         again, area 17,646 to 17,599 um2
setup and hold before the recovery       +49.8 ps, +5.5 ps (router, extracted)
setup and hold after the recovery        +13.0 ps, +7.5 ps
setup and hold after the finish          +12.8 ps, +7.5 ps
======================================== ==============================================

Sign-off
--------

Run power-signoff-5 (``signoff run signoff/cuckoo_reg_power.toml -j 8
--record``, 38 min, on the layout of final-9 at commit 7a91d6a) gave::

    SIGNOFF PASS cuckoo_reg-power: 31 passed; not applicable: antenna, levels, record

with the record written to ``runs/signoff.csv`` for later runs to meet. Its
main figures against 1.5's sign-off (run eco2-signoff-2) and, for power,
against 1.5's layout in the same window (run power-baseline-1):

===================================== ================= =================
figure                                1.5               1.6
===================================== ================= =================
block's own power in the window       32.49 mW          25.67 mW (-21.0%)
``power_mw`` in the window            69.81 mW          63.00 mW
clock network, window                 6.14 mW           4.35 mW
registers, window                     16.45 mW          12.28 mW
logic, window                         9.90 mW           9.04 mW
setup, ``func`` SS                    +83.2 ps          +21.4 ps
hold, SS, TT, FF (worst of modes)     +20.4, +13.4,     +22.9, +12.4,
                                      +7.0 ps           +7.1 ps
clock latency, skew (sign-off, SS)    310.0, 19.8 ps    311.7, 29.8 ps
static IR drop                        1.42%             1.65%
placed cells                          59,256            55,309
wire length                           432,987 um        393,699 um
latency, throughput                   312 cycles, 8     312 cycles, 8
===================================== ================= =================

The goal ``block_power_mw`` (``power_mw - macro_power_mw``, at most
29.24 mW) passed with 3.57 mW to spare. Over the whole workload run, with
the same configuration but no window (run power-whole-1, ``--only power``
from a copy of the configuration outside the repository), 1.6 draws
54.89 mW, 17.61 mW of its own, against 1.5's 60.56 and 23.30 mW. The setup
slack is smaller than 1.5's because the recovery spends it; the feedback
group is judged by the own checks below. The mutants check found 4
survivors of 50 (27, 96, 101 and 103), on the same statements that left
survivors in 1.5's draw; its prover could now run, since the window is no memory, and
proved survivors 2 and 28 of the earlier draw equivalent, the second a
slot gate's enable that only opens a gate where the slot holds its value. The RTL
check proved 35,814 of 36,725 compare points and left 911 to random cycles,
as every earlier release did. The fault that reads 1.5's layout as 1.6's
was caught by equivalence.

``.ci/run`` on a clean clone of e3385c0 with an empty ``HOME`` (run
ci-1.6-1) passed in 21 min 6 s, beside the layout and sign-off runs. Its new
part ran the power copy's lock, design file and bench, the 13 runs of 1.5's
regression with their expected failure, and the power layout's flow through
global placement with its checks, equivalence (``EQUIVALENT (exit 0)``)
and early sign-off. The commits after e3385c0 change the recovery stage,
the expected failures, the views and the documents, none of which CI runs. Run ci-1.6-2, on a clean clone of ec4fb7c, the head with every document
of this record but this paragraph, passed in 18 min 3 s on an idle machine.

Own checks
----------

``make power-check-own`` (run power-check-own-1, 7 min, on final-9's
layout) passed every check: the scan shift through all nine restitched
chains with the new gates in test mode, the four-state runs on the
synthesized and the final netlist, the SLVT share (2.6% of the layout's
cells, 4.4% of the netlist's), the feedback group at SS (304 registers,
+92.1 ps), the clock check, the pin tables against the integration notes,
the views read back against sign-off's report, the floorplan and scan
check, the spare check (741 cells in place and unused, ``cfg_clk`` on
clusters 10 and 16), the spare table against ``spares/spare_cells.csv``, and
the timing models against 1.5's (same 721 pins and 1,413 arcs). The clock
check read:

============================================ ============ ============== ========= =========
figure                                       1.5 at SS    1.6 at SS      1.6 TT    1.6 FF
============================================ ============ ============== ========= =========
mean register latency (ps)                   308.4        309.6          224.9     176.8
worst insertion delay (ps)                   346.4        344.8          250.4     197.1
skew, registers and SRAMs (ps)               28.3         35.2           27.3      23.0
pixel-port registers (ps)                    279.8 to     275.4 to       199.5 to  156.0 to
                                             335.8        332.5          241.9     190.4
============================================ ============ ============== ========= =========

The mean lies 0.4 ps under 310, within the 5 ps aim, and the worst
insertion delay keeps 5.2 ps to the cap. The skew is 6.9 ps wider than
1.5's, from the clock gates' subtrees, and stays far from the 80 ps bound.
``make power-check-bad`` failed as it must: the spare check on a copy with a
floating spare input, a missing cluster, a spare flop out of its chain, a
moved cluster, a wrong grid point and the ``cfg_clk`` flops on a wrong
cluster, and the model comparison on a model without ``cfg_ack``'s arc.

Open items
----------

- The routed balance of the tree was undone in every run on the patched
  netlist, because its round took hold under zero, so the skew is the
  tree's own: sign-off reads 29.8 ps at SS against 1.5's 19.8 ps.
- In final-5 the output ports took 315 hold buffers that 1.5 did not have;
  final-9 has none in front of its output buffers, and the cause in final-5
  was not traced. The recovery sizes output paths down where their budget
  leaves room, so clock-to-output delays grew by up to about 100 ps at SS
  (integration notes, "Power recovery (release 1.6)"), within the budgets.
- The recovery's aim is taken back whole for an end just under it, which
  the list of aims works around.
- No equivalence proof covers the patch against 1.5's RTL, so the patch
  rests on the testbench, the 13 runs of 1.5's regression and the assertion
  ``reset_settles``. The first attempts ended undecided, and their settings
  were kept only in the build folder, which is gone. Two more at commit
  b45f550, with jobs written outside the project, ended ``INCONCLUSIVE``
  (exit 2) too. In run eq-power-1, 1.6's synthesized netlist against a
  reference of 1.5's RTL, with clock gates read as enables and 1.6's
  synthesis hints, found no partner for 3,673 registers, because the hints
  name 1.6's RTL. In run eq-power-2, 1.5's synthesized netlist against 1.6's,
  with registers paired, found five registers of the patch without a
  partner (among them the resampler's ``fit_stage[1]`` and ``fit_stage[2]``
  and the solver's ``state_moved_last``), beside the new clock gates. The
  patch adds state, so a proof needs a sequential mode.
