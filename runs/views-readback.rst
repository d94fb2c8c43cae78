Hand-off views read back
========================

The hand-off views of ``cuckoo_reg`` were written by ``make views`` and read
back by ``make check-views`` (``checks/views_check.py``) as the chip level
reads them: the abstract in the router, placed as a macro in an empty trial
top; the GDS against the abstract in KLayout; each timing model in the timer
against flat timing of the final netlist with its SPEF; and the netlist, SPEF
and hand-off constraints in fresh timer sessions against sign-off's worst
slack. Two layouts were read: that of run ``signoff-full-3``, against the
report of that run, and that of run ``signoff-full-4`` (commit 129a8c1, whose
routed clock tree is evened out and whose DEF equals that of commit 71660b1),
against its own report. The committed views in ``views/`` are those of the
second layout, and sign-off's ``rebuilt`` check found them equal to the ones
built from it. Both read-backs passed.

All figures are in ps. On the layout of commit 71660b1, at four threads,
``make views`` took 4 min 22 s and 4 min 39 s from an empty views
folder, and the two builds gave the same files, but for the date line of the
SPEF, as two builds on the layout of signoff-full-3 had. ``make
check-views`` took 2 min 33 s, and 2 min 35 s in ``make check-own`` on the
layout of signoff-full-4.

Parasitics
----------

The router's own extraction, which writes ``final.spef`` in the layout flow,
reads more wire capacitance than sign-off's extraction and moves setup by
5 ps, more than the read-back allows. The views therefore take their SPEF from
OpenROAD's extractor with the platform's rules (one set, one model) and the
platform's via resistances, which is how sign-off extracts. That SPEF equals
sign-off's own, line for line after the header. Figures of the layout of
signoff-full-3, func mode at SS:

============================== ================= ============ ===========
parasitics                     wire capacitance  setup slack  hold slack
============================== ================= ============ ===========
router's extraction            75.57 pF          37.29        24.39
OpenROAD's extractor (views)   69.72 pF          42.27        25.36
sign-off                       69.72 pF          42.27        25.36
============================== ================= ============ ===========

The platform has no other RC corner, so sign-off reads the same parasitics at
SS, TT and FF, and so do the views.

Abstract and layout
-------------------

The abstract read into the router with the technology LEF, and the block was
placed at R0 in a trial top. Its size is the die of ``final.def``, 226.368 by
143.100 um, and every one of its 721 signal pins is a port of the netlist
with the same direction, on the edge that the floorplan of the specification
gives:

================ ====== ====== =======
pins             edge   count  on it
================ ====== ====== =======
pixel inputs     west   262    262
pixel outputs    east   262    262
clocks           north  2      2
resets           north  2      2
register port    north  75     75
fit record       north  98     98
test             north  20     20
================ ====== ====== =======

``VDD`` and ``VSS`` are 21 straps on M9. In the GDS, the outline on the die
area layer and the extent of the top cell are the abstract's, and all 723 pins
have the same shapes on the pin layers and a label on them.

Timing models
-------------

Each model was read into a top of its own and compared, port by port, with
flat timing of the final netlist and SPEF at its corner. Both had the same
clocks, an input slew of 20 ps, the loads of ``constraints/func.sdc``, no
derates and no uncertainty, and every port budget at 0 against the clock pin.
Setup and hold are the times before and after the ``clk`` edge at the pin;
clock to output is the arrival at the port. The worst port of each group is
given, with the largest difference between model and flat timing (model minus
flat) on any port of the group. Layout of signoff-full-4:

====== =================== ======================= ======= ======= ========== ======================
corner ports               figure                  flat    model   largest    at
====== =================== ======================= ======= ======= ========== ======================
SS     pixel inputs        setup                   -131.5  -131.4  +0.13      ``refl_in_data[113]``
SS     pixel inputs        hold                    223.0   222.9   -0.18      ``refl_in_data[43]``
SS     ``fit_ready``       setup                   0.7     0.8     +0.08
SS     ``fit_ready``       hold                    226.8   226.7   -0.08
SS     pixel outputs       clock to output, late   677.5   677.8   +0.72      ``trans_out_data[66]``
SS     pixel outputs       clock to output, early  402.5   402.2   -0.81      ``trans_out_data[1]``
SS     fit record outputs  clock to output, late   482.0   482.4   +0.56      ``fit_data[0]``
SS     fit record outputs  clock to output, early  421.0   420.9   -0.45      ``fit_data[34]``
TT     pixel inputs        setup                   -105.3  -105.3  +0.08      ``refl_in_data[43]``
TT     pixel inputs        hold                    167.0   166.9   -0.14      ``refl_in_data[43]``
TT     ``fit_ready``       setup                   -5.4    -5.3    +0.07
TT     ``fit_ready``       hold                    167.7   167.7   -0.04
TT     pixel outputs       clock to output, late   478.0   478.1   +0.24      ``refl_out_data[48]``
TT     pixel outputs       clock to output, early  293.6   293.4   -0.99      ``trans_out_data[89]``
TT     fit record outputs  clock to output, late   345.0   345.3   +0.29      ``fit_data[83]``
TT     fit record outputs  clock to output, early  306.5   306.4   -0.39      ``fit_data[10]``
FF     pixel inputs        setup                   -87.1   -87.1   +0.09      ``refl_in_data[29]``
FF     pixel inputs        hold                    133.6   133.6   -0.11      ``refl_in_data[97]``
FF     ``fit_ready``       setup                   -6.1    -6.0    +0.04
FF     ``fit_ready``       hold                    133.8   133.8   -0.04
FF     pixel outputs       clock to output, late   364.1   364.3   +0.52      ``trans_out_data[43]``
FF     pixel outputs       clock to output, early  229.7   229.6   -0.57      ``trans_out_data[6]``
FF     fit record outputs  clock to output, late   266.2   266.4   +0.26      ``fit_data[9]``
FF     fit record outputs  clock to output, early  240.3   240.2   -0.27      ``fit_data[39]``
====== =================== ======================= ======= ======= ========== ======================

The layout of signoff-full-3 gave the same picture, with the largest
difference also -0.99 at TT on ``trans_out_data[89]``. The check allows 2 ps on any port.

The largest differences are on clock to output. The model puts the late
arrival 0.2 to 0.7 ps after flat timing and the early arrival 0.3 to 1.0 ps
before it, so it errs on the safe side for both setup and hold at the chip
level. The differences do not come from interpolation: on the layout of
signoff-full-3 at TT, with an input slew of 40 ps and a load of 11.52 fF, both index
points of the model's tables, the outputs still differed by +0.83 and -0.55.
The router, which writes the models, times the same flat paths within 0.1 to
0.2 ps of the timer, so the rest lies in the model writer's folding of the
clock tree and the output path into one arc. Inputs differ by 0.2 ps at most.

Hand-off constraints
--------------------

The netlist, SPEF and hand-off constraints were read in a fresh timer session
for each mode and corner, with on-chip variation, recovery and removal checks
and clock gating checks, as sign-off times. No constraint matched nothing,
reading them gave no warning, and every loaded net had parasitics. Worst
slack against sign-off's figures:

===== ====== ====== ========= ========= ========= =========
\                   signoff-full-3      signoff-full-4
------------------- ------------------- -------------------
mode  corner check  sign-off  views     sign-off  views
===== ====== ====== ========= ========= ========= =========
func  SS     setup  42.27     42.27     39.50     39.50
func  SS     hold   25.36     25.36     21.24     21.24
func  TT     setup  163.74    163.65    162.88    162.83
func  TT     hold   14.91     14.99     11.43     11.43
func  FF     setup  225.24    225.45    225.29    224.82
func  FF     hold   8.89      8.89      7.00      7.00
shift SS     setup  7284.51   7285.33   7282.42   7283.03
shift SS     hold   21.14     21.15     21.12     21.15
shift TT     setup  7475.33   7475.24   7474.03   7473.98
shift TT     hold   14.52     14.52     11.43     11.43
shift FF     setup  7585.85   7586.06   7585.55   7585.08
shift FF     hold   8.89      8.89      7.00      7.00
===== ====== ====== ========= ========= ========= =========

The largest difference is +0.82 on shift-mode setup at SS of the layout of
signoff-full-3 (+0.62 on signoff-full-4), on the path from ``rst_n`` to the resampler's clock gate, whose
2,000 ps budget counts from the reference register's late arrival. Sign-off
picks the register nearest the mean at each corner on its own
(``u_image.u_resampler.product_base[2][10]$_DFF_P_/CLK`` at SS, late at
328.9), while the hand-off constraints name one register for all three
corners (``u_solver.a0[15]$_DFFE_PP_/CLK``, late at 328.1). Both lie within
0.1 ps of the mean midway between early and late, but the derates spread
their early and late arrivals differently.

SRAM estimates
--------------

No figure above rests on the SRAMs' typical-only view: no port of the
compared groups reaches an SRAM before a register, and none of the worst
paths passes one. The check marks any such figure as an estimate.

Expected failure
----------------

``make check-views-bad`` moves the pin of ``trans_in_valid`` to the east edge
of a copy of the abstract, adds an obstruction over the whole block on M9, and
takes the reference registers out of a copy of the func constraints, so that
the budgets count from the clock edge. The check then fails with, among
others::

    pin trans_in_valid is on the east edge, not west
    the abstract obstructs M9 with 1 shapes beside the supply pins
    pin trans_in_valid: abstract shapes [('M4', 226.284, 119.568, 226.368, 119.592)] not in the GDS, GDS shapes [('M4', 0.0, 119.568, 0.084, 119.592)] not in the abstract
    func SS setup slack -155.73 ps differs from sign-off's 39.50 ps by more than 2 ps

and no shift-mode figure moves.

Not checked
-----------

No top level was routed to the abstract, so the top's power connection to
its M9 straps is untried. The abstract obstructs M1 to M7 over the whole
block and M8 only over the block's 14 straps (15% of its area), and leaves
M9 to the supply pins; the check requires that. The models were compared at the
pixel ports and the fit record only, and no model was written for ``shift``
mode. The scan chain file was not read by a pattern generator. The GDS was
compared with the abstract at its outline and pins only.
