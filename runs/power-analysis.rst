Power analysis of release 1.5
=============================

Release 1.6 lays release 1.5's function out again for lower power. This
record measures where 1.5's routed layout spends its own power while the
stream is sustained, and names the changes that are to take at least 10% of
it. It is the written reason for the RTL change after freeze
(``eco/power.patch``). Every figure is at TT in ``func`` on the workload run
``+test=workload +seed=1`` of the sign-off testbench, with the activity that
sign-off simulates on the routed netlist without cell delays, so glitch power
is left out. The SRAMs count with their Liberty power for the same accesses
plus the stated 3.5 mW each, which the block cannot change, so the measure is
the block's own power, ``power_mw - macro_power_mw``.

Window
------

The workload run is a swath of 14 back-to-back lines. Its input lines fill
cycles 128 to 3711 and its output lines start 312 cycles later, so input,
correlator, solver and resampler are all busy from the first output beat to
the last input beat, as in the middle of a swath. The run's idle tail after
the last input beat is left out, because a swath has none.
``power/window.py`` reads the bounds from the run's stimulus
(``tests/cases/workload/stim.hex``) and expected outputs
(``tests/cases/eco1/workload/expect.hex``), which the testbench compares with
the outputs in every cycle, and turns them into the simulation times of the
testbench's clock edges:

=============================== ====================== =================
bound                           cycle                  time
=============================== ====================== =================
first output beat               440                    469.868 ns
last input beat (end of cycle)  3711                   3,960.002 ns
window                          3,272 cycles
=============================== ====================== =================

These are ``power.from_ns`` and ``power.to_ns`` of
``signoff/cuckoo_reg_power.toml``. Run power-baseline-1 measured 1.5's routed
layout with that configuration (``signoff run signoff/cuckoo_reg_power.toml
-D build=build/eco2 --only power``, 6 min 33 s); sign-off's note reads
"activity is counted from 469.868 to 3960 ns of the run's 6293.66".

Block power
-----------

=================================== ================ ================
figure                              window           whole run
=================================== ================ ================
``power_mw``                        69.81            60.56
``macro_power_mw`` (six SRAMs)      37.32            37.27
block's own power                   **32.49**        23.30
clock network (``clock_power_mw``)  6.14             5.02
registers (``sequential_power_mw``) 16.45            12.30
logic (``combinational_power_mw``)  9.90             5.97
run                                 power-baseline-1 eco2-signoff-2
=================================== ================ ================

The block draws 39% more in the window than over the whole run, which
includes the reset, the first line's 312 cycles of fill and the idle tail.
The goal of release 1.6 is therefore 90% of 32.49 mW, 29.24 mW, in the same
window and by the same configuration.

By class
--------

``power/unit_power.py`` sums the sign-off run's per-instance table
(``power/instances.tsv``) by class. Leakage of the block's own cells is 0.10
mW in all.

=================================== ========== ======= ===================
class                               power (mW) share   cells
=================================== ========== ======= ===================
clock network (tree, chain, gates)  6.14       18.9%   987
register internal power             14.36      44.2%   11,888 flops
data switching (registers, logic)   7.79       24.0%
logic internal power                4.11       12.6%   46,381
leakage                             0.10       0.3%
=================================== ========== ======= ===================

Register internal power is the largest part. Of the 11,888 flops, 8,828
see every clock edge in the window. A flop that sees every edge but holds its
value draws 1.17 uW on average (2,869 such flops, with fewer than one output
change in a thousand cycles), against 2.0 to 2.4 uW for one whose output
toggles every few cycles. The clock pin alone thus costs about half of a
busy flop's power, and a flop whose clock is stopped while it holds saves
nearly all of it, together with its share of the leaf buffer that drives it.

By unit
-------

The synthesized netlist is flat, so most logic cells carry no hierarchy in
their names. ``power/unit_power.py --netlist`` gives each such cell, and
each repair buffer, the unit of the nearest register that it feeds, through
the routed netlist (36,137 cells; 809 cells with 0.42 mW feed only ports or
other unnamed cells and stay as synthesis glue). Hold buffers and the clock
tree keep groups of their own.

=========================== ======= ====== ============= =============
unit                        cells   flops  window (mW)   whole run (mW)
=========================== ======= ====== ============= =============
resampler                   12,566  2,972  7.72          4.90
clock tree                  964     0      6.10          4.99
correlator                  7,050   880    4.07          2.34
solver                      13,755  2,611  3.25          2.14
centering                   3,949   897    1.86          1.51
line framing                1,955   883    1.69          1.40
lag window                  879     497    1.43          1.05
hold buffers                7,712   0      1.37          0.86
reflected line buffer       1,115   790    0.86          0.64
output stage                613     270    0.66          0.52
peak finder                 2,061   483    0.61          0.58
transmitted delay line      700     521    0.57          0.47
fit queue                   1,183   387    0.45          0.45
register file               1,161   318    0.38          0.38
binning                     363     136    0.35          0.27
others                      3,230   243    1.13          0.79
=========================== ======= ====== ============= =============

The whole-run column is from run eco2-signoff-2's table with the same
script. Run power-baseline-1 writes the window's table to
``build/measure/eco2-window/power/instances.tsv``.

Register groups
---------------

``power/register_loads.py`` runs 1.5's RTL on the same workload in the
simulator, dumps every register, and counts for each register group (a
register of the RTL, all its bits together) the cycles of the window in
which it loads a new value. Of 11,812 RTL flops in 430 groups, 7,033 (166
groups) already stand behind clock gates: the correlator's lanes, the
multiplier and reciprocal banks of the solver, the line buffers and the
resampler's lanes. The other 4,779 flops in 264 groups see every edge, and
on average 2,673 of them hold in a window cycle.

============================= ============= ============== ===================
unit                          ungated flops held a cycle   gated flops (held)
============================= ============= ============== ===================
centering                     897           578.6          0
peak finder                   483           455.1          0
fit queue                     387           385.6          0
solver                        375           356.9          2,236 (1,831.7)
register file                 319           318.7          0
resampler                     319           292.9          2,653 (594.3)
register port                 114           111.9          0
line framing                  884           100.0          0
line start queue              37            36.9           0
others                        964           36.9           2,144
============================= ============= ============== ===================

The groups that hold in most window cycles are per-segment state, loaded once
in 32 cycles (the centering's kept and pending means, 544 flops at a load
share of 2.8%, and the peak finder's captured values), per-line state,
loaded once in 256 cycles (the fit queue's records, the solver's line
context and fit, the resampler's pending fit, limits and start position, at
0.4%), and configuration copies that load only on a register write (the
framing's tracked configuration and the register file's, at 0%). The
solver's existing bank gates open on every issue or busy stage, so 1,832 of
its 2,236 gated flops still see edges while they hold; per-stage gates take
that back.

Hold buffers
------------

1.5's layout holds 7,712 hold buffers among 59,256 cells (13%), and they draw
1.37 mW in the window. They were placed by the spare layout's flow (build of
release 1.4): 189 at the clock tree, 6,060 at global route in ``func`` with
the flow's 10 ps margin, 1,463 in ``shift`` mode, none after routing.

================================ ======== ================================================
endpoint                         buffers  why hold needs them
================================ ======== ================================================
scan inputs (``QN`` to ``SI``)   3,321    chains are stitched by place before the tree, so
                                          neighbours often sit on different leaves, and a
                                          direct ``QN`` to ``SI`` wire fails hold at FF by
                                          the leaves' skew
register data inputs             3,362    short paths between registers on different
                                          leaves, and reset and hold terms of one cell
SRAM inputs                      996      write data, address and chip enable at the SRAM
                                          pins, whose hold window is wide in the model
from input ports                 33       the minimum input delay of 0 ps
================================ ======== ================================================

A scan path between two flops of one leaf needs no buffer: of 11,783
``QN`` to ``SI`` pairs, 3,253 lie within one leaf and need none, while 2,375
of the 8,530 pairs between leaves carry 3,303 buffers. Every scan buffer
switches with the flop's output in ``func`` too, so stitching the chains
again by leaf after the clock tree removes most of them at no cost in
function.

Changes and expected savings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 30

   * - change
     - expected (mW)
     - basis
   * - clock gates on 4,089 flops in 55 groups (58 gates added, 2 bank
       gates replaced), enabled by each group's own load condition
     - 3.09 to 4.79
     - 3,325 flop-clocks a cycle saved in the window, at 0.95 to 1.45 uW
       each
   * - scan chains stitched again by leaf after the tree
     - 0.3
     - restitch trial: scan hold buffers 3,191 to 437, hold buffers 1.17 to
       0.87 mW
   * - clock tree of 24 sinks within 25 um per leaf
     - 0.4 to 0.6
     - tree estimates at SS: 1,092 to 703 buffers, 5.75 to 5.28 mW
   * - post-route recovery of data-path cells with margin
     - 0.1 to 0.2
     - cells sized down, SLVT back to LVT without new hold buffers
   * - together
     - 3.9 to 5.9
     - 12% to 18% of 32.49 mW

The gate estimate counts each saved flop-clock at 0.6 uW of flop clock power
and 0.35 uW of leaf buffer, or at 1.1 and 0.35 uW at the rate of this
window's table, less 1.3 uW per gate. The layout changes are estimates of
the trials named, measured in ``runs/power.rst``. Operand isolation was
looked for and not taken: the solver's multiplier operands load only on an
issue, which the per-stage gates already express, and no other unused
result was seen to switch in the window.
