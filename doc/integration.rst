Cuckoo-REG integration notes
============================

``cuckoo_reg`` is delivered to the chip as a flat hardened block in ASAP7. It
holds six ``fakeram_256x128`` SRAMs and 58,961 placed standard cells (run
eco1-signoff-4), runs the pixel path on ``clk`` at 937.5 MHz and the register
port on ``cfg_clk`` at 200 MHz, and is fed on its own M9 supply straps. The
ports, registers and handshakes are specified in the Cuckoo-REG interface
specification, and the function, resets and floorplan in the Cuckoo-REG
specification.

These notes are those of release 1.1. Release 1.1 is ECO 1, made on the
routed layout of release 1.0 (commit 2fa969a). A ``FIT_OFFSET`` read now
captures the shear and the line word of the record that it returns.
``FIT_SHEAR`` returns the captured shear, and the new register ``FIT_LINE``
(0x30) returns the captured line word, as given in the Cuckoo-REG interface
specification, section Reading a fit record. The ECO added 561 cells, removed
182, moved none and rerouted 1,220 nets, and the ports, pins, pin order and
outline of release 1.0 were kept (run eco1-signoff-4).

Every figure names the run it comes from. The layout figures are from run
eco1-signoff-4, the full sign-off of the ECO's layout of commit 7ef6afd under
``signoff/cuckoo_reg_eco1.toml``, whose views are committed, or from the
project's own checks on that layout. They change whenever the block is
rebuilt.

Outline
-------

Positions in this document are measured from the die's lower-left corner.

======== ============ ============= ===========================
outline  width (um)   height (um)   lower-left corner (um)
======== ============ ============= ===========================
die      226.368      143.100       0, 0
core     222.048      138.780       2.160, 2.160
======== ============ ============= ===========================

The outline was fixed at RTL freeze (commit 77e9a6a) and is the same in run
eco1-signoff-4, whose die area (32,393.3 um2) sign-off holds to its goal. The
long side runs west to east. The sensor receiver belongs on the west side and
the defect comparator on the east side, because the pixel streams pass
between the three blocks without retiming. The register
port, the fit record, the clocks, the resets and the test ports leave from
the north edge. The fit record crosses the die to the swath controller. The
south edge has no pins.

Hand-off views
--------------

``make views`` writes the views of the routed 1.0 layout into
``build/views``, and ``make eco-views`` those of the ECO's layout into
``build/eco1/views``. The committed abstract and timing models of release
1.1 are in ``views/1.1``, beside those of 1.0 in ``views/``. The two
abstracts are identical.

============= ================================================================= ===========================
view          content                                                           corners
============= ================================================================= ===========================
GDS           the routed layout merged with the kit's standard cells. Each SRAM
              is an empty cell ``fakeram_256x128``, because the kit has no
              layout for it.
abstract LEF  the outline, the signal pins, the ``VDD`` and ``VSS`` straps on
              M9 as pins, and obstructions
Liberty       timing model of the routed block in ``func`` mode                 SS, TT, FF
netlist       the routed netlist with its scan chains and scan output gates,
              without tap and filler cells
SPEF          parasitics of the routed layout                                   max RC (for SS), min RC
                                                                                (for FF), typical (for TT)
SDC           the constraints of ``func`` and of ``shift``, each readable on
              its own
scan chains   every chain from ``scan_in`` to ``scan_out`` in order, with its
              clock, length, inversions and polarity
============= ================================================================= ===========================

``make check-views`` reads the written views back as the chip level reads
them, and sign-off's ``rebuilt`` check compares the committed abstract and
timing models with those built from the layout that it judges (``views/1.1``
in the ECO's sign-off configuration). The checks that cover each view of
release 1.1:

============= ============================================= ================================ =========================
view          check                                         result                           run
============= ============================================= ================================ =========================
abstract LEF  placed as a macro in an empty trial top of    size equal to the die, 721 of    ``make eco-check-own``,
              the router                                    721 pins on their edge, M1 to    eco1-signoff-4
                                                            M7 obstructed whole, M8 by the
                                                            14 straps, M9 free
abstract LEF  the committed copy against the one built      equal                            eco1-signoff-4
              from the layout (``rebuilt``)
GDS           outline and pins against the abstract         723 of 723 pins equal, with      ``make eco-check-own``,
                                                            their labels                     eco1-signoff-4
GDS           design rules, on 69 of the die's 345 windows  0 violations. 33,424 markers in  eco1-signoff-4
                                                            14 stock rules are not judged.
GDS           metal and vias traced to the cells' pins      0 shorts, 0 of 64,886 nets open, eco1-signoff-4
              (ASAP7 has no LVS deck)                       723 of 723 port labels on their
                                                            pins
Liberty       each corner against flat timing of the        at most 0.99 ps apart (TT,       ``make eco-check-own``,
              netlist with its SPEF, at the pixel ports     clock to output, early)          eco1-signoff-4
              and the fit record
Liberty       the committed copies against those built      within 1%                        eco1-signoff-4
              from the layout (``rebuilt``)
netlist       equivalence with the synthesized netlist,     392 of 392 outputs and 11,810    eco1-signoff-4
              ``scan_en`` and ``test_mode`` at 0            of 11,810 registers proved
netlist       the twelve testbench runs on the synthesized  24 of 24 pass, from four start   eco1-signoff-4
              and the routed netlist                        states each
netlist, SPEF the hand-off files in fresh timer sessions,   within 0.78 ps of sign-off's     ``make eco-check-own``,
and SDC       worst setup and hold in each mode and corner  worst slack                      eco1-signoff-4
SPEF          the sign-off's own extraction at SS, TT, FF   0 of 64,696 loaded nets without  eco1-signoff-4
                                                            parasitics
SDC           sign-off checks of both modes (constraints,   pass, 16 exceptions, each with   eco1-signoff-4
              coverage, exceptions)                         its reason
scan chains   shift through all nine chains at 10 ns        pass, 0 errors                   ``make eco-check-own``,
                                                                                             eco1-signoff-4
============= ============================================= ================================ =========================

The platform has one set of extraction rules, so sign-off times SS, TT and
FF with one extraction (70.51 pF of wire, run eco1-signoff-4), and the SPEF
files named for max RC, min RC and typical are copies of it. The read-back of
the 1.0 views is recorded in the run record of the views' read-back in
``runs/``, and that of the 1.1 views is the views check of
``make eco-check-own`` on the layout of run eco1-signoff-4.

Pins
----

Signal pins are M4 shapes of 0.084 by 0.024 um on the west and east edges and
M5 shapes of 0.024 by 0.084 um on the north edge, each touching the die edge.
A position is the pin's centre along its edge, y on the west and east edges
and x on the north edge. The pins were placed for wire length, not in bit
order, so a bus is given by the span of its pins, and it is split where two
of its neighbouring pins lie more than 20 um apart. Pins of different buses
interleave within their spans.

The table is generated by ``checks/pin_table.py`` from the routed DEF of run
eco1-signoff-4 (commit 7ef6afd), with
``python3 checks/pin_table.py build/eco1/layout/final.def``. The ECO kept
every pin, so the routed DEF of release 1.0 (``build/layout/final.def``)
gives the same table. The same command prints the supply table in Supplies
and IR drop, and ``--bits`` gives one row for each pin. The script fails on a
DEF that lacks a port of the RTL top, holds a pin that is not one, or has a
pin off the die edge, and ``make check-pins`` fails when a line of either
table is missing from this document. It reads the 1.0 DEF, and
``make eco-check-own`` runs the same check on the ECO's DEF.

===== ============================= === ===== ==== ================== ================
edge  port                          dir layer pins position (um)      least pitch (um)
===== ============================= === ===== ==== ================== ================
west  ``refl_in_data[19:16,3:0]``   in  M4    8    2.076 to 3.036     0.096
west  ``trans_in_data[127:0]``      in  M4    128  59.580 to 98.076   0.096
west  ``refl_in_data[127:20,15:4]`` in  M4    120  83.100 to 102.204  0.096
west  ``trans_in_swath_start``      in  M4    1    118.236
west  ``refl_in_swath_start``       in  M4    1    118.428
west  ``refl_in_line_start``        in  M4    1    119.196
west  ``refl_in_valid``             in  M4    1    119.292
west  ``trans_in_line_start``       in  M4    1    119.388
west  ``trans_in_valid``            in  M4    1    119.580
north ``scan_in[8:6]``              in  M5    3    0.732 to 0.924     0.096
north ``rst_n``                     in  M5    1    82.620
north ``fit_data[95:0]``            out M5    96   83.676 to 112.380  0.096
north ``test_mode``                 in  M5    1    85.308
north ``cfg_rst_n``                 in  M5    1    87.708
north ``scan_en``                   in  M5    1    87.996
north ``cfg_req``                   in  M5    1    88.956
north ``cfg_wdata[31:0]``           in  M5    32   90.012 to 105.660  0.096
north ``cfg_addr[7:0]``             in  M5    8    92.796 to 94.140   0.096
north ``fit_ready``                 in  M5    1    93.564
north ``fit_valid``                 out M5    1    93.660
north ``cfg_write``                 in  M5    1    93.756
north ``cfg_ack``                   out M5    1    94.236
north ``cfg_rdata[31:0]``           out M5    32   94.908 to 100.476  0.096
north ``cfg_clk``                   in  M5    1    95.676
north ``clk``                       in  M5    1    113.196
north ``scan_out[8:0]``             out M5    9    178.140 to 179.580 0.096
north ``scan_in[5:0]``              in  M5    6    225.084 to 225.564 0.096
east  ``trans_out_data[127:0]``     out M4    128  0.732 to 13.020    0.096
east  ``refl_out_data[127:0]``      out M4    128  12.924 to 86.364   0.096
east  ``refl_out_valid``            out M4    1    88.476
east  ``refl_out_line_start``       out M4    1    88.764
east  ``trans_out_line_start``      out M4    1    88.860
east  ``trans_out_valid``           out M4    1    89.052
east  ``refl_out_swath_start``      out M4    1    89.628
east  ``trans_out_swath_start``     out M4    1    89.724
===== ============================= === ===== ==== ================== ================

Clocks and latency
------------------

``clk`` (1.066667 ns) and ``cfg_clk`` (5.0 ns) are asynchronous. Only
register-to-register paths cross between them, each through a two-stage
synchronizer or behind one, bounded by one ``clk`` period with its hold check
cut. In ``shift`` both clocks run at 10 ns.

The sensor receiver, this block and the comparator are built to one clock
latency, because the pixel streams pass between them without retiming. The
rule is given in the Cuckoo-REG specification, section Clocking and power. At
SS it asks for a mean insertion delay of 310 ps from the ``clk`` pin, every
register on a pixel port between 270 and 350 ps, no insertion delay above
350 ps and a skew within 80 ps. The rule is set at SS only, and the TT and FF
rows show where the same tree lands.

============ ============= ================ ==================== ===========
corner       mean (ps)     worst (ps)       pixel ports (ps)     skew (ps)
============ ============= ================ ==================== ===========
SS           308.2         338.1            280.5 to 331.2       19.5
TT           226.0         250.7            203.6 to 244.2       19.0
FF           178.9         200.6            159.7 to 194.3       19.9
rule at SS   310           at most 350      270 to 350           within 80
============ ============= ================ ==================== ===========

The figures are from ``make check-clocks`` on the layout of run eco1-signoff-4
(commit 7ef6afd). The mean is taken over the 11,731 registers on ``clk``,
midway between early and late arrival. The worst insertion delay covers those
registers, the 23 clock gates and the six SRAM clock pins, and the skew
covers the registers and SRAM clock pins. The pixel-port window covers the
524 registers on pixel ports (262 inputs, 262 outputs), from the earliest
early to the latest late arrival. The check read the layout's one extraction
and the SRAM's typical view at every corner, with the ``clk`` pin driven by a
``BUFx4_ASAP7_75t_L`` as the constraints model it. At SS the mean lies 1.8 ps
below the shared 310 ps, and the top counts that difference together with
the skew between the blocks' pins. The worst insertion delay is a late
arrival, with the 5% late derates, and leaves 11.9 ps to the 350 ps cap.

At the ``clk`` pin the top must:

* deliver ``clk`` to this block, the sensor receiver and the comparator with
  the same insertion delay, at every corner. Each block's latency counts from
  its own pin and the port budgets below count from the mean register latency
  inside the block, so any skew between the three pins is not budgeted in the
  block and must be closed at the top.
* drive the pin with an edge no slower than a ``BUFx4_ASAP7_75t_L`` gives,
  because every figure above assumes that driver.
* time the pixel interfaces at TT and FF with the Liberty views, because the
  shared rule holds the three blocks together at SS only.

Port budgets are the share of the period outside the block, counted from
the mean register latency of the port's clock. The minimum delay outside the
block is 0 ps for every port. The mean latency of ``cfg_clk`` is 60.2 ps at
SS (run eco1-signoff-4).

=============================== ============ ==========================
ports                           budget (ps)  clock
=============================== ============ ==========================
``trans_in_*``, ``refl_in_*``   430          ``clk``
``trans_out_*``, ``refl_out_*`` 480          ``clk``
``fit_*``                       590          ``clk``
``cfg_*``                       2,500        ``cfg_clk``
every port in ``shift``         2,000        the port's own clock
=============================== ============ ==========================

The constraints model every input as driven by a ``BUFx2_ASAP7_75t_L`` and
every output as loaded with 4 fF, and the ``fit_*`` outputs with 10 fF.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-stage synchronizer on its own clock for assertion and release, so both
clocks must run while a reset is asserted. In ``func`` each reset pin is
bounded to one ``clk`` period to its synchronizer, with no hold check.

============= =========== ====================== ==================
reset         clock       minimum length         synchronizer
============= =========== ====================== ==================
``rst_n``     ``clk``     32 ``clk`` cycles      ``u_core_reset``
``cfg_rst_n`` ``cfg_clk`` 4 ``cfg_clk`` cycles   ``u_cfg_reset``
============= =========== ====================== ==================

The minimum lengths are derived in the Cuckoo-REG specification, section
Resets, and hold at power-up too. The ``clk`` domain is in reset at a rising
edge when ``rst_n`` was low at the edge two cycles before. A register write
whose ``cfg_ack`` rose before ``rst_n`` was released is undone by that reset,
so software that resets the core writes its configuration again afterwards.
``rst_n`` also clears ``FIT_OFFSET`` and the shear and line word that the last
``FIT_OFFSET`` read captured. Software reads a fit record as ``FIT_OFFSET``
first and then ``FIT_SHEAR`` and ``FIT_LINE``, and a ``FIT_LINE`` of 0 tells
it to start again from ``FIT_OFFSET``, as given in the Cuckoo-REG interface
specification, section Reading a fit record. In ``test_mode`` each reset pin
bypasses its synchronizer through a kit ``AO22`` cell. The four synchronizer
flops are the only flops outside the scan chains.

Supplies and IR drop
--------------------

The block's supply pins are its M9 straps, vertical, 1.6 um wide, on a
21.6 um pitch and 1.0 um apart within a pair. The grid places the first
strap's centre 6.0 um from the core's west edge, which puts the first ``VSS``
strap at x = 8.160 um and the first ``VDD`` strap at x = 10.760 um. The table
is printed by ``checks/pin_table.py`` from the routed DEF of run
eco1-signoff-4 (commit 7ef6afd). Extent is the straps' span in y.

======= ===== ========= ====== ========== ================= ========== ================
net     layer direction straps width (um) centres (um)      pitch (um) extent (um)
======= ===== ========= ====== ========== ================= ========== ================
``VDD`` M9    vertical  10     1.600      10.760 to 205.160 21.600     2.151 to 140.949
``VSS`` M9    vertical  11     1.600      8.160 to 224.160  21.600     2.151 to 140.949
======= ===== ========= ====== ========== ================= ========== ================

Under them the block has M8 straps of its own, which are not pins. They are
horizontal and 1.6 um wide, seven ``VSS`` straps at y = 8.160 + 21.6k um and
seven ``VDD`` straps at y = 10.760 + 21.6k um (k = 0 to 6), reaching from
about x = 5.9 to 224.2 um (run eco1-signoff-4). The top connects to every M9
strap, from above through V9 or with M9 of its own laid over the strap.

The Cuckoo-REG specification gives the block 2% of the supply on each rail,
which is 14 mV at 0.70 V.

====== ============ ===================== ====================================================
rail   limit        static drop           worst point
====== ============ ===================== ====================================================
VDD    2% (14 mV)   1.40% (9.77 mV)       ``u_measure.u_framing.input_refl[20]``,
                                          (51.38, 87.21) um
VSS    2% (14 mV)   1.34% (9.35 mV)       the same cell, (51.38, 86.94) um
====== ============ ===================== ====================================================

The drops are from run eco1-signoff-4 (commit 7ef6afd). The analysis was
static, with the supply held ideal over each M9 pin shape along its whole
length (10 shapes for ``VDD``, 11 for ``VSS``). Its current came from the
workload power at TT in Power (60.2 mW), in which each SRAM counts with the
power of its Liberty view plus the 3.5 mW that the sign-off configuration
states for it in its power section.

The block's share therefore starts at its M9 straps. The drop from the chip's
supply to the straps and along each strap belongs to the top, which has the
chip's budget less 2% on each rail. The top should plan with the 2% and not
with the measured drop, because every rebuild of the block is held to the
limit and not to the last figure. The block's figure holds only while the
top feeds every strap.

Layers and routing over the block
---------------------------------

The block owns M1 to M7 over its whole outline. Signals route on M2 to M7 and
the clock tree on M5 to M7, the cells' pins and the rails lie on M1 and M2,
and supply straps run on M5, M6 and M7. The top routes nothing on M1 to M7
over the block. On M8 and M9 the block has only its own supply straps, and
the rest of both layers belongs to the top, which keeps the kit's wide-metal
spacing to the straps. Between neighbouring strap pairs 17.4 um of each
21.6 um pitch are free. Run eco1-signoff-4 found no signal wire above M7 and
no supply wire above M9.

The block sets no routing blockage. Its layout holds six placement blockages
around the SRAMs, which do not concern the top. The abstract LEF obstructs
M1 to M7 over the whole outline, M8 only where the block's own straps lie,
and nothing on M9 beside the supply pins, and ``make check-views`` fails on
an abstract that obstructs M9.

Power
-----

======================================= ===========
part                                    power (mW)
======================================= ===========
clock network                           4.8
registers                               12.2
combinational cells                     5.9
SRAMs, from their Liberty view          16.3
SRAMs, stated at 3.5 mW each            21.0
total                                   60.2
======================================= ===========

The figures are from run eco1-signoff-4 (commit 7ef6afd) at TT in ``func``.
The activity comes from the testbench run ``+test=workload +seed=1`` (a swath
of 14 back-to-back lines with a drifting fit), simulated on the routed
netlist without cell delays, so glitch power is left out. The run lasts
5,904 cycles (6.29 us) with ``clk`` at 1.066 ns and ``cfg_clk`` at 5 ns, and
every one of the 237,515 pins was annotated. The power is an average over the
whole run, of which the 14 input lines fill 3,584 cycles, and not the power
of a sustained stream. Leakage is 0.86 mW of the total.

Test mode and scan chains
-------------------------

In ``shift`` (``test_mode`` and ``scan_en`` high) both clocks run at 10 ns and
every port has a budget of 2.0 ns. The scan flops are stitched by location
into nine chains. Chains 0 to 7 hold the ``clk`` flops in bands from south to
north, each running west to east, and chain 8 holds the ``cfg_clk`` flops, so
no chain crosses clocks.

====== ============= ======== ==================================== ==========
chains clock         length   ports                                polarity
====== ============= ======== ==================================== ==========
0 to 5 ``clk``       1,455    ``scan_in[n]``, ``scan_out[n]``      inverted
6      ``clk``       1,503    ``scan_in[6]``, ``scan_out[6]``      inverted
7      ``clk``       1,496    ``scan_in[7]``, ``scan_out[7]``      true
8      ``cfg_clk``   77       ``scan_in[8]``, ``scan_out[8]``      inverted
====== ============= ======== ==================================== ==========

ECO 1 inserted its 96 new flops into chains 6 and 7, 48 in each, as one run
between the two neighbouring flops of the chain that lie nearest to them.
Lengths and polarities are from the chain file of run eco1-signoff-4's
layout. The ASAP7 scan flop has only an inverting output, so a chain with an
odd number of stages shows the complement of the bits shifted in. Each
chain's end reaches ``scan_out`` through an ``AND2x2`` with ``scan_en``, so
``scan_out`` is 0 while ``scan_en`` is low, in ``func`` and after reset. The
clock gates take ``scan_en`` as their test enable. The chain file of the views
lists every chain's flops in order from ``scan_in`` to ``scan_out``.

``shift`` met setup at SS with +7,256.2 ps (run eco1-signoff-4), and
``make eco-check-own`` shifted a stream through all nine chains of the same
layout without an error. No test patterns come with the block, and fault
coverage has not been measured.

SRAM estimates
--------------

The SRAM has only a typical Liberty view (0.70 V, 25 C), with a 218 ps read
and 50 ps of setup and hold, and no layout. These figures rest on it and are
estimates:

* every timing path to or from an SRAM pin at SS and FF, where the typical
  view is read at each corner. The constraints derate the SRAM instances by
  10% either way, twice the cells' derate.
* the insertion delay to the six SRAM clock pins and the skew that includes
  them, in Clocks and latency.
* the SRAMs' share of the power (37.3 of 60.2 mW in run eco1-signoff-4),
  which is the view's own power at the workload plus the stated 3.5 mW for
  each SRAM, and the IR drop that was fed with it.
* the GDS, its design-rule run and its trace of metal to pins, where each
  SRAM is an empty cell taken as its LEF pins.

1.0 GHz grade (release 1.2)
---------------------------

Release 1.2 is the same block with ``clk`` at 1.000 ns. Its outline, pins,
supplies, resets, scan chains and abstract are those of release 1.1 above,
and the abstract in ``views/1.2`` is identical to those of 1.0 and 1.1. The
ports keep the budgets of the table in Clocks and latency as absolute times,
so at 1.000 ns a pixel input leaves 570 ps inside the block, a pixel output
520 ps and the fit record 410 ps. The register port, its 5 ns clock and the
scan shift at 10 ns are unchanged.

The grade's timing models in ``views/1.2`` are written from the grade's
layout with the core period at 1,000 ps (their arcs do not depend on the
period), and its standalone ``func`` constraints carry that period.
Only ``clk`` changes: a chip that takes the grade must time ``clk`` at
1.000 ns, and a chip at 937.5 MHz takes the views of release 1.1.

======================================== ============================ =================
figure                                   grade                        run
======================================== ============================ =================
setup, ``func`` SS                       +6.0 ps                      grade-signoff-1
hold, ``func`` and ``shift`` at FF       +6.9 ps                      grade-signoff-1
worst insertion delay at SS              338.1 ps                     ``make grade-check-own``
skew at SS                               19.5 ps                      ``make grade-check-own``
mean register latency at SS              308.2 ps                     ``make grade-check-own``
pixel-port registers at SS               280.5 to 331.2 ps            ``make grade-check-own``
power on the workload at TT              62.7 mW                      grade-signoff-1
static IR drop, VDD and VSS              1.48% and 1.41%              grade-signoff-1
======================================== ============================ =================

The views' read-back on the grade's layout, timed at 1.000 ns, put the
hand-off netlist, SPEF and constraints within 0.37 ps of sign-off's worst
slack in every mode and corner (``make grade-check-own`` on the layout of run
grade-signoff-1). The clock latency that a chip top balances to is that of
release 1.1 to within 0.1 ps, because the ECO swapped no clock-tree cell and
rerouted one clock leaf net.

Compact derivative (release 1.3)
--------------------------------

Release 1.3 is the function of release 1.1 at 937.5 MHz on a smaller die,
laid out anew. For the chip the outline, the pin positions, the supply straps
and the timing models change. The pin names and their sides, the function,
the registers, the resets, the scan chains' count and clocks, the port
budgets and the clock latency that the interface is built to stay as above.
The derivative's views are written by ``make compact-views`` into
``build/compact/views``, and its abstract and timing models are committed in
``views/1.3``. Every figure in this section is from run compact-signoff-2,
the full sign-off of the layout of commit 160fdac under
``signoff/cuckoo_reg_compact.toml``, or from ``make compact-check-own`` on
the same layout.

======== ============ ============= ===========================
outline  width (um)   height (um)   lower-left corner (um)
======== ============ ============= ===========================
die      206.928      130.950       0, 0
core     202.608      126.630       2.160, 2.160
======== ============ ============= ===========================

The die area is 27,097.2 um2. The pins have the shapes and layers of 1.1's
and were placed again by the block's pin script. The table is generated by
``python3 checks/pin_table.py build/compact/layout/final.def``, and ``make
compact-check-own`` fails when one of its lines is missing here.

===== =================================================== === ===== ==== ================== ================
edge  port                                                dir layer pins position (um)      least pitch (um)
===== =================================================== === ===== ==== ================== ================
west  ``refl_in_data[87,72,54:53,40:37,28:16,14:0]``      in  M4    36   1.692 to 19.740    0.096
west  ``trans_in_data[127:0]``                            in  M4    128  31.740 to 73.212   0.096
west  ``refl_in_data[127:88,86:73,71:55,52:41,36:29,15]`` in  M4    92   73.500 to 96.732   0.096
west  ``trans_in_swath_start``                            in  M4    1    119.004
west  ``refl_in_swath_start``                             in  M4    1    119.100
west  ``trans_in_line_start``                             in  M4    1    119.580
west  ``refl_in_line_start``                              in  M4    1    119.676
west  ``trans_in_valid``                                  in  M4    1    119.772
west  ``refl_in_valid``                                   in  M4    1    119.868
north ``scan_in[8:5]``                                    in  M5    4    0.732 to 1.020     0.096
north ``scan_en``                                         in  M5    1    80.508
north ``clk``                                             in  M5    1    103.452
north ``scan_out[8:0]``                                   out M5    9    110.364 to 114.972 0.192
north ``rst_n``                                           in  M5    1    134.076
north ``cfg_wdata[31:0]``                                 in  M5    32   136.668 to 147.132 0.096
north ``test_mode``                                       in  M5    1    139.068
north ``cfg_rst_n``                                       in  M5    1    143.868
north ``cfg_req``                                         in  M5    1    147.900
north ``cfg_addr[7:0]``                                   in  M5    8    149.532 to 150.492 0.096
north ``cfg_write``                                       in  M5    1    150.108
north ``cfg_ack``                                         out M5    1    151.260
north ``cfg_clk``                                         in  M5    1    152.412
north ``cfg_rdata[31:0]``                                 out M5    32   152.892 to 176.028 0.096
north ``fit_data[95:0]``                                  out M5    96   156.732 to 189.852 0.096
north ``fit_ready``                                       in  M5    1    182.556
north ``fit_valid``                                       out M5    1    182.652
north ``scan_in[4:0]``                                    in  M5    5    205.500 to 205.884 0.096
east  ``trans_out_data[127:0]``                           out M4    128  0.732 to 12.924    0.096
east  ``refl_out_data[127:0]``                            out M4    128  13.788 to 94.620   0.096
east  ``refl_out_valid``                                  out M4    1    66.972
east  ``trans_out_line_start``                            out M4    1    87.420
east  ``refl_out_line_start``                             out M4    1    87.516
east  ``trans_out_valid``                                 out M4    1    87.708
east  ``trans_out_swath_start``                           out M4    1    88.572
east  ``refl_out_swath_start``                            out M4    1    88.668
===== =================================================== === ===== ==== ================== ================

The M9 supply straps keep their width and pitch. The first ``VSS`` strap is
at x = 8.160 um and the first ``VDD`` strap at x = 10.760 um, as in 1.1, and
the straps span the smaller die.

======= ===== ========= ====== ========== ================= ========== ================
net     layer direction straps width (um) centres (um)      pitch (um) extent (um)
======= ===== ========= ====== ========== ================= ========== ================
``VDD`` M9    vertical  9      1.600      10.760 to 183.560 21.600     2.151 to 128.799
``VSS`` M9    vertical  10     1.600      8.160 to 202.560  21.600     2.151 to 128.799
======= ===== ========= ====== ========== ================= ========== ================

The block's own M8 straps are six ``VSS`` straps at y = 8.160 + 21.6k um and
six ``VDD`` straps at y = 10.760 + 21.6k um (k = 0 to 5), from about x = 5.9
to 203.4 um. Layers and routing over the block are as in 1.1.

The clock tree is new, and its delay chain was sized to keep the interface
latency. The rule and its meaning for the top are those of Clocks and
latency above.

============ ============= ================ ==================== ===========
corner       mean (ps)     worst (ps)       pixel ports (ps)     skew (ps)
============ ============= ================ ==================== ===========
SS           306.2         339.5            278.1 to 329.7       18.5
TT           223.2         246.2            202.5 to 240.4       14.1
FF           175.8         195.0            158.7 to 190.2       14.3
rule at SS   310           at most 350      270 to 350           within 80
============ ============= ================ ==================== ===========

At SS the mean lies 3.8 ps below the shared 310 ps, 2.0 ps further than
in 1.1. A chip that takes the derivative balances its top to these figures.

Power and IR drop are those of the smaller die at the same workload and the
same stated SRAM power as 1.1:

======================================= =========== ===========
figure                                  1.1         derivative
======================================= =========== ===========
power on the workload at TT (mW)        60.2        59.8
of it, clock network (mW)               4.8         4.6
of it, SRAMs, view and stated (mW)      37.3        37.3
of it, leakage (mW)                     0.86        0.86
static IR drop, VDD                     1.40%       1.39%
static IR drop, VSS                     1.34%       1.27%
wire length (um)                        460,089     421,775
======================================= =========== ===========

The derivative's worst drop lies at a clock buffer at (39.6, 54.3) um. Its
share of the chip's supply budget is the same 2% on each rail, and it is fed
on its M9 straps as 1.1 is.

The scan chains keep 1.1's count and clocks: seven chains of 1,467 flops and
one of 1,460 on ``clk``, all nine shifted without an error by ``make
compact-check-own``, and 77 flops on ``cfg_clk``. The views of 1.3 were read
back by the views check of ``make compact-check-own``, against the figures of
run compact-signoff-2. The SRAM figures are estimates as above.

Spare cells (release 1.4)
-------------------------

Release 1.4 is the compact derivative laid out again with 39 clusters of
spare cells in the base layers, as the base for later metal-only changes. It
takes release 1.3's place at the chip unchanged: the outline, the pins, their
order, layers and shapes, the supply straps, the function, the scan chains'
count and clocks, the port budgets and the interface latency rule are those
of 1.3 above. Sign-off's frozen check found no change in ports, pins, pin
order or outline against 1.3's routed DEF (run spares-signoff-1), and the
abstract of ``views/1.4`` is byte-identical to that of ``views/1.3``, with
the same obstructions. The timing models are new, because the cells and
wires are. Every figure in this section is from run spares-signoff-1, the
full sign-off of the layout of commit 96569ec under
``signoff/cuckoo_reg_spares.toml``, or from ``make spares-check-own`` on the
same layout.

============ ============= ================ ==================== ===========
corner       mean (ps)     worst (ps)       pixel ports (ps)     skew (ps)
============ ============= ================ ==================== ===========
SS           308.4         346.4            279.8 to 335.8       28.3
TT           225.1         251.0            202.6 to 246.1       19.6
FF           177.6         198.4            158.6 to 195.0       19.0
rule at SS   310           at most 350      270 to 350           within 80
============ ============= ================ ==================== ===========

At SS the mean lies 1.6 ps below the shared 310 ps, 2.2 ps nearer than in
1.3, and the worst insertion delay (the clock pins of reflected pair A) lies
3.6 ps under its cap. A chip that takes 1.4 balances its top to these
figures.

======================================= =========== ===========
figure                                  1.3         1.4
======================================= =========== ===========
power on the workload at TT (mW)        59.8        60.6
of it, clock network (mW)               4.6         5.0
of it, SRAMs, view and stated (mW)      37.3        37.3
of it, leakage (mW)                     0.86        0.87
static IR drop, VDD                     1.39%       1.42%
static IR drop, VSS                     1.27%       1.26%
standard-cell area (um2)                9,201.4     9,423.4
wire length (um)                        421,775     432,628
======================================= =========== ===========

The worst drop lies at a clock buffer of the tree at (38.5, 76.4) um. The
scan chains keep their ports and polarity. The ``clk`` spares lengthen the
eight ``clk`` chains to seven of 1,476 flops and one of 1,471, and the
``cfg_clk`` spares the ``cfg_clk`` chain to 81, all nine shifted without an
error by ``make spares-check-own``.

Spare table
~~~~~~~~~~~

``spares/spare_cells.csv`` lists every spare cell, one line a cell: its
cluster, the cluster's region (``north_rR_cC`` in the north band,
``gapN_K`` and ``channelN_K`` in the strips beside the SRAMs), the grid
point, the instance name, kind and master, the lower-left corner in um, the
orientation and, for a flop, its clock. It is written by the flow's spare
step, and ``make spares-check-own`` fails when the committed table differs
from the layout's. Instances are named ``spare_NN_KIND`` followed by an
index (``spare_07_aoi1``), and each cluster's tie net ``spare_NN_low``. The
flops of clusters 10 and 16 (north band, fifth column, middle and top rows)
are on ``cfg_clk``, the other 37 clusters' on ``clk``.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change on 1.4 starts as an RTL patch in ``eco/``, synthesized as ECO 1
was. The resynthesized cones are seldom made of the spares' kinds, so the
gate-level change is written by hand against 1.4's netlist at the pins of the
registers that change, and proved equal to the resynthesized RTL, as ECO 2's
is. Each gate takes a free spare near its loads, and a new register takes a
spare flop, wrapped with a mux (``AOI22`` or ``OAI22`` with an inverter) for
its enable and an ``OR2`` or ``NAND2`` into D for a synchronous clear, with
QN as the output. Each input of a spare that the change uses is taken off the
tie net and each output joined to its loads, by wiring alone, and the spare
flop keeps its clock leaf and its place in the scan chain. The change's
sign-off configuration keeps ``base_layers``, ports, pins, pin order,
outline and clock tree in its ``[frozen]`` table, so that it adds, removes
and moves no cell and no tree cell or sink. Because the router can still
move clock wires near the change, the change reruns the clock check on its
routed layout and lists the clock nets that it rerouted. ECO 2 (release
1.5, below) is the first such change.

Line numbers from the swath start (release 1.5)
-----------------------------------------------

Release 1.5 is release 1.4 with ECO 2, a metal-only change: ``CONTROL`` bit
4 (``SWATH_LINES``) numbers the fit records' lines from the swath start. For
the chip nothing changes. The outline, the pins, their order, layers and
shapes, the supply straps, the cells, the fill, the clock tree, the scan
chains and the wires from V5 upward are those of 1.4, and the abstract of
``views/1.5`` is byte-identical to that of ``views/1.4``. Sign-off's frozen
check found no change in base layers, ports, pins, pin order, outline, clock
tree or the layers V5 to M9 against 1.4's routed DEF, and no cell added,
removed or moved (run eco2-signoff-2). The timing models are written again
from the changed layout. Compared value by value with 1.4's (``make
eco2-models``, run eco2-models-1), all three have 1.4's pins and arcs, and
no value moved by more than 2.2 ps at SS, 1.4 ps at TT and 1.0 ps at FF, the
largest on ``fit_data[68]`` from extra coupling capacitance beside the new
wires; setup and hold constraints changed by at most 0.4 and 0.2 ps. The 31
rerouted nets are signal nets inside the block, none of them a clock net or
a port net, and the clock latency table of 1.4 above holds for 1.5
unchanged (``make eco2-check-own``).

For software, ``CONTROL`` reads and writes one more bit, which resets to 0,
so a driver written for 1.4 that writes ``CONTROL`` with bit 4 clear sees
1.4's behaviour. A driver finds the feature by writing bit 4 and reading it
back. With the bit set, a line that starts a swath is numbered 0 in its
record, and a record's line number is its place in the swath. A record
dropped at a full queue no longer loses the swath's numbering, because the
lines after it count on from the swath start. ``LINE_COUNT`` stays the count
of all lines since ``rst_n``, and clearing the bit does not bring the records
back to that count: only ``rst_n`` does. The bit takes effect for a line
with the rest of the line's configuration, so a ``CONTROL`` write between
lines changes both fields for the same next line. The interface
specification, section "Line numbers from the swath start", gives the cases
where requests meet.

The spares that the change uses are listed in ``eco/eco2_spares.csv``. Clusters 16 and 17 gave 11 gates and 2 flops and
keep 25 unused cells, and the other 37 clusters are untouched. A later change on 1.5 takes the spare table of
1.4 and this list together.


Power recovery (release 1.6)
----------------------------

Release 1.6 is release 1.5's function laid out again for lower power, and
the chip takes it in 1.5's place. The outline, the pins, their order,
layers and shapes, the supply straps and the interface timing budgets are
1.5's, and the abstract of ``views/1.6`` is byte-identical to that of
``views/1.5``. Sign-off's frozen check found no change in ports, pins, pin
order or outline against 1.5's routed DEF (run power-signoff-5). The cells,
the clock tree and the wires are new, so the timing models and the scan
chains are the layout's own. For software nothing changes: the registers,
the fit record, the latency (312 cycles on both channels) and every cycle at
the ports are 1.5's.

Power
~~~~~

The block's own power is measured at TT in ``func`` on the workload run
over the window in which the stream is sustained, cycles 440 to 3711 (from
the first output beat to the last input beat), and over the whole run for
comparison with the table above. The SRAMs count their Liberty power plus
the stated 3.5 mW each.

=================================== ============ ============ ============ ============
figure (mW)                         1.5 window   1.6 window   1.5 run      1.6 run
=================================== ============ ============ ============ ============
``power_mw``                        69.81        63.00        60.56        54.89
SRAMs (``macro_power_mw``)          37.32        37.33        37.27        37.28
block's own power                   32.49        25.67        23.30        17.61
clock network                       6.14         4.35         5.02         3.47
registers                           16.45        12.28        12.30        8.71
combinational cells                 9.90         9.04         5.97         5.44
=================================== ============ ============ ============ ============

The runs are power-baseline-1 (1.5's layout in the window),
power-signoff-5 (1.6's sign-off), eco2-signoff-2 (1.5's sign-off) and
power-whole-1 (1.6 over the whole run, with the same settings and no
window). The block's own power falls by 21.0% in the window and 24.4% over
the run. Static IR drop is 1.65% of VDD (run power-signoff-5), within the
2% limit and the share that the top must leave for its own drop. The
saving comes from 79 clock gates (23 in 1.5) on register groups that hold
in most cycles, a tree with fewer, wider leaves, scan chains stitched by
clock leaf, and fewer hold buffers (``runs/power-analysis.rst``,
``runs/power.rst``). Idle cycles now draw less than before, since the
gated groups stop with the stream.

Clocks
~~~~~~

At SS the mean register latency is 309.6 ps, the worst insertion delay
344.8 ps, the skew 35.2 ps and the pixel-port registers lie from 275.4 to
332.5 ps (``make power-check-own``, run power-check-own-1), against 308.4,
346.4, 28.3 and 279.8 to 335.8 ps for 1.5. At TT the mean is 224.9 ps and at
FF 176.8 ps. The rules for the ``clk`` pin and the port budgets above hold
unchanged. The clock gates' own insertion delays, 185.9 to 307.2 ps at SS,
are timed by their gating checks and left out of the skew.

Timing models
~~~~~~~~~~~~~

``make power-models`` compares the committed models of 1.6 with 1.5's value
by value at each corner. All three keep 1.5's 721 pins and 1,413 arcs, but
the layout is new, so 3,056 values at SS, 3,026 at TT and 3,020 at FF move
by more than 5 ps. Each is listed in ``views/1.6/model_moves_SS.txt``,
``_TT.txt`` and ``_FF.txt``, which the rule writes. By group at SS:

=============================== ======================== ======== ===================
ports                           arcs                     values   moves (ps)
=============================== ======================== ======== ===================
``trans_out_*``                 clock to output, delay   756      -154 to +239
                                and transition
``refl_out_*``                  clock to output, delay   524      -54 to +118
                                and transition
``fit_data``, ``fit_valid``     clock to output          388      -29 to +74
``cfg_ack``, ``cfg_rdata``      clock to output          132      -87 to +45
``trans_in_*``, ``refl_in_*``   setup and hold           1,048    -92 to +91
``cfg_*`` inputs, ``fit_ready`` setup and hold           180      -33 to +93
``scan_in``, ``rst_n``          setup                    20       -33 to +114
``clk``, ``cfg_clk``            clock tree path, pulse   8        -28 to +59
                                width, minimum period
=============================== ======================== ======== ===================

The causes are these:

- The power recovery sized cells down on every path with setup margin, the
  output paths among them, so clock-to-output delays grew where their budget
  left room: ``trans_out_data[76]`` at SS with the smallest load went from
  558 to 657 ps. Every output still meets its budget in sign-off's slack
  check (run power-signoff-5), and the views check read the latest pixel
  output at 718.2 ps from the ``clk`` pin.
- The port registers sit on other leaves of a new tree, so each register's
  clock arrival differs from 1.5's by up to about 25 ps at SS, and every
  setup, hold and clock-to-output value of a port moves by its register's
  change. The mean and the window of the pixel-port registers stay within
  the clock rule above.
- 4,390 of the 4,394 tables have index points other than 1.5's, because the
  model writer takes each arc's index range from its own driver and loads.
  The comparison evaluates both tables on the union of their points, so a
  table is extrapolated beyond its own range, and the largest transition
  moves lie at loads far above the 4 fF that the constraints give the
  outputs.
- The clock tree path and minimum-period values follow the new tree's
  insertion delay and the block's internal worst path.

A top level timed with 1.5's models must take 1.6's for its sign-off. The
port budgets that the block meets are the same, so the top's budgets need
no change.
