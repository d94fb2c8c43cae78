Cuckoo-REG design review
========================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and worked concrete cases through it. A second
reading of the plan followed. Each finding below holds a failing case that was
shown on the plan, its severity, the fix that the specification now carries (or
the reason for none), and the bench run or flow run that covers it. Bench runs
are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The resampler window could not follow a shear: with one row of two
       words every second cycle and a two-row window, offset 4.9 px and shear
       5 need 104 new rows in 103 read cycles, and a fit of shear 32 falls five
       words behind by beat 240.
     - serious
     - Rows interleave between the two reflected pairs and both pairs are read
       in each odd cycle (two words a cycle); the window holds six words; the
       applied fit is clamped so that the source stays within 16 px of the
       output at both line ends.
     - ``test=extremes``
   * - 2
     - The fit hand-over could change the line still being resampled: with
       back-to-back lines, beats 250 to 255 of line n were stepped with line
       n+1's fit.
     - serious
     - The finished fit waits in a pending register and moves into the
       resampler when the resampler starts that line.
     - ``test=extremes``, ``test=workload``
   * - 3
     - A reset of one side in mid-transfer broke the register-port handshake:
       a runt acknowledge was caught or missed by clock phase, a write was kept,
       lost or done twice, and a later transfer retired on a stale
       acknowledge.
     - serious
     - Every ``cfg_*`` pin is registered on ``cfg_clk``; address, write and
       data registers have no reset and hold while the request is high; the
       core's acknowledge is not cleared by ``rst_n`` and falls only after the
       synchronized request falls; no access starts during ``rst_n``.
     - ``test=core_reset``, ``test=port_reset``
   * - 4
     - Synchronous clears did not reach registers behind idle clock gates, so
       the solver kept an old fit and P through reset, and from a random start
       the denominator could be zero or negative.
     - serious
     - The synchronized reset is ORed into every clock gate's enable.
     - ``test=core_reset``, ``test=port_reset``; the gate-level runs from random starts
   * - 5
     - A flagged line's segment means corrupted the next line: a segment of
       zero data with ``valid`` low gave means of 0, the next line saturated
       every lane and its shift still reached the solver.
     - serious
     - Means are kept only from well-formed lines, and the line after a
       flagged line gathers means only.
     - ``test=framing``
   * - 6
     - The register port could not meet the crossing bound: ``cfg_*`` pins
       entered ``clk`` registers directly against a 2.5 ns input budget and a
       1.067 ns bound.
     - serious
     - As in finding 3: only register-to-register paths cross.
     - the early and full timing checks in ``func``
   * - 7
     - Skew counted over clock gates failed by construction, because a gate's
       clock pin leads its registers by the gate's own delay.
     - serious
     - Skew is measured over the registers and SRAM clock pins; insertion
       delay over every clock pin, gates included.
     - the clock insertion and skew report on the routed layout
   * - 8
     - At 11 lanes the lag window was too short: lags of plus and minus 5
       binned samples need two beats on each side.
     - serious
     - The window holds 1 + 2 ceil((``LAG_COUNT`` - 1)/8) beats; the latency
       budget keeps a margin for the extra cycle.
     - ``test=lags`` at 9 lanes in sign-off; all 12 runs at 7 and 11 lanes
       in ``make check-lanes`` (runs signoff-full-4 and release-1.0 to
       release-1.5); the rejection of a peak on lane +5 at 11 lanes is not
       exercised (testbench description, Not covered)
   * - 9
     - At 9 lanes a shift of 7.5 px peaks on an edge lane, which has no
       neighbour for the parabola.
     - minor
     - A segment whose peak is an edge lane is rejected; the default shift
       limits are plus and minus (``LAG_COUNT`` - 2) px.
     - ``test=lags`` (at 9 lanes)
   * - 10
     - "Occupies the next 256 cycles" read as 257 cycles, which would flag
       every back-to-back line.
     - minor
     - A line occupies the 256 cycles beginning with its accepting beat.
     - ``test=workload``
   * - 11
     - Segments 0 and 7 used beats outside the line, so shifts depended on the
       gap before and after it.
     - minor
     - Samples outside the accepted line are zero.
     - ``test=gaps``
   * - 12
     - Chain 8 was given about 800 flops, but the ``cfg_clk`` domain holds
       about 90.
     - minor
     - Chains 0 to 7 hold the ``clk`` domain in about equal parts.
     - the scan shift simulation and the floorplan check
   * - 13
     - The SDC was said to share the units of every library, but the SRAM
       view is in ns and pF.
     - minor
     - The standard-cell libraries are read first; the SDC is in ps and fF.
     - the sign-off ``sdc`` check
   * - 14
     - The size table reached about 29,000 cells, an average cell below the
       smallest allowed gate.
     - minor
     - The inventory was redone and the outline is derived from the measured
       cell area.
     - the cell count at the first synthesis (run records)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - Shifts of a line that is flagged late have already changed the solver:
       with ``valid`` falling at beat 200, segments 0 to 4 are absorbed before
       the flag is known, while a line-based model leaves all eight out.
     - serious
     - The solver saves its state before each line's first update and
       restores it when the line ends flagged; segment 7 of a flagged line is
       never absorbed.
     - ``test=framing``
   * - 16
     - The P matrix grows without bound when few segments give shifts: with
       one segment, direction (0.875, 1) gets no information and P doubles
       every 34 lines until it saturates and the denominator turns negative.
     - serious
     - An update that starts with a diagonal element of P above 8.0 uses no
       forgetting, so the diagonal stays within 16.0 even at a forgetting
       factor of 0.5; the denominator has a lower guard of 0.5.
     - ``test=p_bound``, ``test=saturation``
   * - 17
     - No common clock latency was set with the blocks that share the pixel
       streams, so a 100 ps difference in insertion delay against a
       neighbour is invisible to this block's checks.
     - serious
     - The three blocks are built to a mean latency of 310 ps at SS with every
       pixel-port register between 270 and 350 ps.
     - the clock insertion and skew report on the routed layout
   * - 18
     - A write could be acknowledged after ``rst_n`` asserts and still be
       lost, because the acknowledge crosses back 10 to 15 ns later.
     - serious
     - The minimum ``rst_n`` length (32 ``clk`` cycles) exceeds the longest
       delay from an access to ``cfg_ack``, and every write whose ``cfg_ack``
       rises before ``rst_n`` is released is undone.
     - ``test=core_reset``, ``test=port_reset``
   * - 19
     - An asynchronous reset assertion reached registers that keep their state
       through reset, so a read in the setup window of the assertion could
       return a mixture of old and new bits.
     - serious
     - Both resets are asserted and released through the two-stage
       synchronizer; every register resets synchronously.
     - ``test=core_reset``, ``test=port_reset``; the crossing check

ECO 1 review
------------

The ECO 1 section of the plan (fit registers read as one record, release 1.1)
was reviewed in one round, by a reviewer who had no part in it, against the
requirements and the released 1.0 project. The plan was corrected for each
finding. Runs of the patched bench are named by their plusargs without the
``+expected=tests/cases/eco1`` that each of them carries.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - 96 new clock pins on an existing leaf (about 44 fF) take a BUFx4 leaf
       from 51 to 108 ps at SS, so the registers behind it reach 355 to
       393 ps against the 350 ps cap, its slew at TT reaches 114 ps against
       60 ps, and every existing sink on it moves by 10 to 26 ps at FF, where
       1.0 keeps +7.0 ps of hold.
     - serious
     - The new flops get twelve leaves of their own (BUFx4 as their
       neighbours, eight sinks each, gathered by nearest centre), fed from the
       neighbours' parent nets, no parent taking more than half of them; no
       sink joins an existing leaf, and routed repair covers every path in
       both modes.
     - ``make eco-check-own`` (clock check) and the full sign-off of
       ``signoff/cuckoo_reg_eco1.toml``; before and after in
       ``runs/eco1.rst``
   * - E2
     - A design file copied with the patch still names ``rtl/`` and the 1.0
       bench, so bench, coverage and mutants of the ECO configuration pass on
       1.0 and prove nothing about 1.1.
     - serious
     - make writes the copy's design file with the copy's sources, bench and
       model (``eco/design_file.py``), every run reads the 1.1 expected
       outputs, and sign-off runs from the project's root.
     - the ``lock`` check of the ECO configuration, and its fault
       ``eco_bench_on_1_0_outputs``, which points the copy's bench at the 1.0
       expected outputs and must fail ``bench``
   * - E3
     - Every ``clk`` chain ends at the east end of its band, so 96 flops near
       the register file all find the same chain end, and chain 7 grows from
       1,448 to 1,544, 89 over the shortest against the balance of 5%.
     - serious
     - Each half of the new flops is inserted between the two neighbouring
       flops of a ``clk`` chain that lie nearest to it, a chain each (chains
       6 and 7, which grow to 1,503 and 1,496).
     - the scan shift check and the floorplan and scan check on the ECO's
       layout and chain file (``make eco-check-own``)
   * - E4
     - An ECO detailed route can stop on pins of nets that it never touched,
       and it moves neighbouring wires and clock trunks, so a clean rebuild
       could stop in the ECO route, the rerouted-net count would be wrong and
       a moved trunk would shift insertion where only 11.9 ps remain.
     - serious
     - The ECO route removes the wires of the nets that a stopped route
       names and routes again, at most three times; the rerouted nets are
       bounded by a goal set from the first trial; the clock latency is
       measured again after routing.
     - the clean-checkout ``make signoff`` through the ECO, the goal
       ``nets_rerouted``, and the clock check on the ECO's layout
   * - E5
     - A ``FIT_OFFSET`` read completes with line n's offset, ``rst_n`` then
       clears the captures, and the ``FIT_SHEAR`` and ``FIT_LINE`` reads
       that follow return 0.
     - minor
     - The interface specification says that a ``FIT_LINE`` of 0 means that
       nothing was captured since ``rst_n`` and that software then reads from
       ``FIT_OFFSET`` again.
     - ``test=core_reset`` (``rst_n`` between the reads),
       ``test=port_reset`` (``cfg_rst_n`` during a ``FIT_OFFSET`` read), and
       the reads of ``FIT_SHEAR`` and ``FIT_LINE`` before any ``FIT_OFFSET``
       read in nine runs

Speed grade review
------------------

The findings below concern the 1.0 GHz speed grade section of the plan
(release 1.2) and the grade's ECO. Each row gives the case that would fail
without the fix, the fix that the plan and the grade's scripts now carry, and
the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The core period stood as a number in the constraints, and the
       project's own checks timed whatever period the constraints gave
       them. A stage or check that missed the new period would time the
       grade at 1.066667 ns and pass without notice.
     - serious
     - The period is one variable, ``CORE_PERIOD_PS``, at 1,066.667 ps when
       unset, which the grade sets to 1000 in its sign-off configuration,
       ECO stages, own checks and views. The feedback group, the clock check
       and the views' read-back print the period they timed and fail when it
       differs from the design file's.
     - ``make check-period-bad`` (each of the three checks fails on its
       period line), and run rebuild-period (releases 1.0 and 1.1 rebuilt
       after the change, with netlists, DEFs and views identical)
   * - G2
     - Each swap speeds a cell at every corner and takes hold slack from the
       paths through it, and an SLVT capturing register takes it from the
       paths that it starts. Swaps timed in ``func`` at SS alone could take
       FF below the +7.0 ps of release 1.1, or break hold in ``shift``.
     - serious
     - Hold is timed in both modes at SS, TT and FF after every round of
       swaps, one session a mode. Cells with less than 20 ps of hold slack
       through them are swapped last, and a capturing register only where
       the paths it starts keep 12 ps. Hold is repaired in each mode where
       an endpoint lies below +5 ps.
     - the rounds of ``grade/swap.tcl`` and ``grade/hold.tcl``, with their
       figures in the grade's run record, and the full sign-off of run
       grade-signoff-1
   * - G3
     - The swaps and the hold repair are timed on the extraction of release
       1.1. The wires of the new buffers and of the split nets, and any
       neighbouring wire or clock net that the ECO route moves, would first
       be seen by sign-off, on a filled layout that had to be opened again.
     - serious
     - After the ECO route the layout is extracted and timed in both modes
       at SS, TT and FF (setup at least 0, hold at least +5 ps), and the
       clock check runs, all before fill. The rerouted nets are listed with
       the clock nets among them.
     - the ``route_check`` gate of ``grade/grade.mk``, and the list of
       rerouted clock nets (``grade/rerouted_nets.py``) in the grade's run
       record
   * - G4
     - The kit's ``HB`` delay cells, the usual choice for hold repair, are
       among the barred ``*xp*`` cells. Sizing a cell up to a larger
       footprint would move its neighbours in a layout whose placement is
       frozen.
     - minor
     - Split buffers are ``BUFx2_ASAP7_75t_SL``, and hold repair inserts
       buffers of the allowed cells only. Both are placed in free sites with
       every start cell held. Sizing keeps each cell's footprint, and an
       SLVT twin has the footprint and pin shapes of its LVT cell.
     - the cell lists of the swap and hold stages in the grade's run record
       (``BUFx2``-class buffers of the allowed list, no cell resized to
       another footprint), and the goal
       ``cells_moved`` = 0 of ``signoff/cuckoo_reg_1ghz.toml`` with logic
       and placement frozen
   * - G5
     - SLVT cells leak about ten times as much as LVT at TT, and the power
       that scales with the clock rises by 6.7%. The IR drop of release 1.1
       (1.40% of VDD against 2%) could not be carried over to the grade.
     - minor
     - The SLVT share stays within 28%, which keeps the added leakage near
       0.1 mW. The plan gives the expected power (4 to 7% above 1.1) and
       IR drop (near 1.5%), and both are measured on the grade's layout.
     - power at TT and IR drop of release 1.1 and of the grade side by side
       in the grade's run record
   * - G6
     - At 1.000 ns ``cfg_clk`` is exactly five ``clk`` periods, so each
       testbench run meets the register-port crossings at one phase, which
       its seed fixes. The 12 runs that the testbench check takes would
       leave most phases of the crossings unrun.
     - minor
     - ``make grade-phases`` runs the seven register-port tests at 16 phases
       spread over the ``clk`` period. The ``fit_queue`` run at phase 0 is
       a listed miss, because no aimed read can be placed when the edges
       coincide, and it must fail with its listed mismatches and no other.
     - ``make grade-phases``, with the phase table and the listed miss in
       the grade's run record, and ``make grade-phases-bad`` (the runs of
       ``registers`` against the 1.0 expected outputs must fail)

Compact derivative review
-------------------------

The findings below concern the compact derivative section of the plan
(release 1.1's function at 65% starting utilization, release 1.3). Each row
gives the case that would fail without the fix, the fix that the plan and the
derivative's flow now carry, and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With 1.1's spreads (worst sink 29.9 ps above the mean, earliest
       pixel-port register 27.7 ps below it), the caps leave a routed mean
       of 300 to 320 ps, narrower than one ``BUFx4`` stage of the delay
       chain (about 26 ps at SS). A tree that the smaller core shortens by 8
       to 14 ps fails with every stage count, and the clock check printed
       the mean without judging it.
     - serious
     - The chain is sized from the derivative's own routed mean and named
       in its settings, with the last stage a ``BUFx2`` (about 5 ps more
       than a ``BUFx4`` there). The clock check fails a mean more than
       10 ps from 310 ps on every layout.
     - ``make compact-check-own`` (mean 306.2 ps, run compact-signoff-2),
       run compact-route-3 (a two-stage chain read 281.0 ps and failed the
       check), and ``make check-clocks-mean-bad``
   * - C2
     - The flow took its netlist and layout from one build folder. Run in
       ECO 1's folder it would overwrite the routed 1.1 DEF that two
       configurations start from; in a new folder it would synthesize the
       1.0 sources; and the frozen 1.0 core would make the 1.1 die again.
     - serious
     - The layout's netlist and an extra settings file are variables of
       their own (``LAYOUT_NETLIST``, ``LAYOUT_SETTINGS``), defaulting to
       1.0's netlist and no extra settings. The derivative runs in
       ``build/compact`` with ``compact/settings.tcl``, from ECO 1's netlist,
       with no frozen core until its first layout.
     - run rebuild-compact (1.0, 1.1 and 1.2 rebuilt after the change,
       netlists, DEFs and views identical), and the derivative's equivalence
       in CI (``make compact-ci``)
   * - C3
     - The movable cells with one site of padding fill about 0.62 of the
       placeable area, so 1.0's density target of 0.62 would leave the
       placer no room.
     - serious
     - The derivative has its own target, set from its first placements at
       0.78, 0.70 and 0.85 (0.85 chosen), with the cell shares on the
       placeable area stated in the plan.
     - runs compact-place-1 and compact-place-2 with their congestion and
       density figures, ``doc/images/compact_density.png`` and
       ``compact_congestion.png``, and the derivative's global placement in
       CI
   * - C4
     - The outline estimate rested on the 1.0 netlist. From about
       8,357 um2 of cells the core rounds to 471 rows and a die of
       27,322.6 um2, above the goal.
     - minor
     - The outline is derived from the 1.1 scan netlist's measured area
       (8,267.3 um2, 469 rows), with the row count capped at 470.
     - the die-area goal of run compact-signoff-2 (27,097 um2), and the
       fault that reads the 1.1 layout as the derivative's and fails the
       floorplan check's row cap and frozen core
   * - C5
     - The pins are placed for wire length, not in bit order, and the pin
       check compared with 1.1's table, so nothing held a claim that pins
       keep their order.
     - minor
     - The claim was dropped. Pins keep their sides, and the derivative has
       its own pin table in the integration notes.
     - the floorplan and scan check (pin sides) and the pin table check on
       the derivative's layout, in ``make compact-check-own``
   * - C6
     - The stitch gives seven equal chains and the last the rest, so chains
       "within one flop" could not hold. The current density on the free
       core rises by about 30%, not 16%, which scales 1.1's drop to about
       1.8%. CI would place the derivative without proving its placed
       netlist equal to the RTL.
     - minor
     - The chains are held to the floorplan and scan check's spread (1,467
       and 1,460 flops). IR drop was analysed on the first layout with the
       grid to be tightened above 1.8%, and CI proves the derivative's
       placed netlist equal to 1.1's RTL.
     - the floorplan and scan check, the IR drop of runs compact-route-1
       (1.38% VDD) and compact-signoff-2, and ``make compact-ci``

Spare-cell review
-----------------

The findings below concern the spare-cell section of the plan (the compact
derivative laid out again with clusters of spare cells, release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A configuration named ``cuckoo_reg-spares`` that included the
       derivative's limits passed the lock check with two items instead of
       three, because the limits item judges only a locked limits file of the
       configuration file's own name. The spare layout could have included
       any limits, or none.
     - serious
     - The spare layout has its own locked limits,
       ``signoff/cuckoo_reg_spares.limits.toml``, equal to the derivative's,
       and its configuration includes them.
     - the lock check of ``signoff/cuckoo_reg_spares.toml`` (3 of 3 items,
       run spares-signoff-1 and ``make spares-ci``)
   * - S2
     - ``SDFHx1`` has only QN and no enable, and the spare flops stand on
       ungated leaves, so a flop taken into use needs a mux and a clear
       gate. A change of 30 gates and 4 flops then needs about 42 gates,
       and three clusters of 15 cells held 36.
     - serious
     - Each cluster gained an ``AOI22``, an ``OAI22`` and two inverters (19
       cells, 2.29 um2). The wrapping of a flop is stated, and three
       clusters hold 48 gates.
     - the spare check's inventory (39 clusters of 19 cells, 741 cells) on
       the routed layout, in ``make spares-check-own``
   * - S3
     - The cell counts did not add up (15 cells in the table, 16 and 624 in
       the text), so a spare check written from the text would fail on every
       cluster.
     - minor
     - The counts are restated from the table: 19 cells a cluster, 741 in
       all, 89.3 um2, a starting utilization of 65.40%.
     - the spare check, and the spare step's printout of the utilization
       with and without spares
   * - S4
     - A metal-only change was said to leave the clock as it was, but the
       router also moves clock wires that it was not asked to route, and the
       mean's window (300 to 320 ps routed) is narrower than one stage of the
       delay chain, whose fine step is a cell swap that a metal-only change
       cannot make.
     - minor
     - The spare layout's chain was sized from its own routed mean, aimed
       within 5 ps of 310 ps, and a later metal-only change reruns the clock
       check on its routed layout and lists its rerouted clock nets.
     - the clock check on the spare layout (308.4 ps, runs spares-route-2
       and spares-signoff-1); the later change is not part of release 1.4

ECO 2 review
------------

The findings below concern the plan's section on ECO 2 (line numbers from
the swath start, release 1.5, a metal-only change on the spare layout).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Mapping the resynthesized cones of the changed registers onto spares
       needed about a hundred cells, most of kinds that no spare is, because
       every bit of ``line_count`` and ``current_line`` reads the new bit.
     - serious
     - The gate-level patch is written by hand against 1.4's netlist at the
       registers' pins and the gates in front of them, as a mapping table
       spare by spare, and proved by equivalence against the resynthesized
       RTL. It takes 11 gates and 2 flops of clusters 16 and 17.
     - sign-off's equiv and frozen checks on the ECO's layout (run
       eco2-signoff-2), the mapping in ``eco/eco2_edit.tcl`` and
       ``runs/eco2.rst``
   * - N2
     - Driving the number into the count's adder reloaded the count in every
       cycle of a swath's first line, numbering its lines 0, 0, 1, 2.
     - serious
     - The patch clears and sets ``line_count`` through its reset gating and
       holds off ``current_line``'s load, both only in the cycle of a
       clearing acceptance, and never touches the adder's inputs.
     - ``+test=swath_lines +seed=13`` (a swath start then lines, three swath
       starts back to back), on the RTL and on both netlists in sign-off's
       gatesim (run eco2-signoff-2)
   * - N3
     - The bit was read two cycles after the rest of the line's
       configuration, so a ``CONTROL`` write in that window split between
       two lines.
     - serious
     - The bit is sampled with the line's configuration at acceptance, in a
       second spare flop, which the solver reads.
     - ``+test=swath_lines +seed=13``, ``CONTROL`` writes whose access cycle
       is each cycle from one before to three after a swath start's
       acceptance, checked by the bench to land as planned
   * - N4
     - The specification said that with the bit clear every line is
       numbered as in 1.1, though a clear continues from the last number.
     - serious
     - Numbering equals 1.1's only while the bit has not been set since
       ``rst_n``; a clear continues from the last number, and
       ``LINE_COUNT`` stays the absolute count (interface specification).
     - ``+test=swath_lines +seed=13`` (set, swath start, clear, with
       ``LINE_COUNT`` read), against the model
   * - N5
     - Rerouting a touched net whole removed its V5 and M6 segments, and the
       fallback of opening M6 failed ``frozen`` while V5 and M6 stayed in
       ``layers``.
     - serious
     - Only the touched nets are routed, on M2 to M5, with every other net
       held as special wires, a touched net's wiring above M5 held and its
       147 shapes from V5 up listed and checked. A removed branch under a
       kept V5 via ends in that via's M5 landing. No branch needed M6.
     - sign-off's frozen check with ``layers`` V5 to M9 (14 of 14), the
       rerouted-net goal (31, at most 36), ``upper_shapes.rpt`` and the
       route stage's checks (runs eco2-route-3 and eco2-signoff-2)
   * - N6
     - The spare check would fail the ECO's layout, whose used spares are off
       their tie nets and drive loads.
     - minor
     - The edit writes the table of used spares, committed as
       ``eco/eco2_spares.csv``; the spare check holds every other spare as
       before and also checks each cluster's grid point and the
       ``cfg_clk`` clusters.
     - ``make eco2-check-own`` (13 of 741 spares used) and ``make
       eco2-check-bad``, ``make spares-check-bad``
   * - N7
     - The spares are ``dont_touch``, so the router's hold repair cannot use
       them.
     - minor
     - Hold would be mended by the script's own rewiring through spare
       buffers and inverter pairs. None was needed: the worst hold on a new
       path is +54.5 ps at FF.
     - hold at SS, TT and FF in sign-off (+20.4, +13.4, +7.0 ps, as on 1.4,
       run eco2-signoff-2) and the finish stage's report of each new net


Power recovery review
---------------------

The findings below concern the plan's section on power recovery (release
1.5's function laid out again for lower power, release 1.6). The window was
recomputed from the line rate and the latency, and input, solver and output
are all busy in it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan's latency table adds up to 314 cycles, while the section held
       1.6 to 312, which seemed to lie below the pipeline's minimum.
     - serious
     - 312 cycles is the latency that the testbench measured in 1.5's
       sign-off (run eco2-signoff-2), and the table counts differently from
       the testbench, so no change of the pipeline follows. 1.6 is held to
       the measured latency on both channels, and the window is taken from
       the testbench's own beats.
     - the latency goal and the testbench's latency figure in 1.6's sign-off
       (312 cycles, run power-signoff-1) beside 1.5's (312, run
       eco2-signoff-2)
   * - P2
     - A tree sized to the skew bound breaks the latency contract: with the
       worst sink 29.9 ps above the mean and the earliest port register
       27.7 ps below it (1.1's routed tree), a spread grown toward 80 ps
       pushes the worst sink past 350 ps at a mean inside 310 within 10 ps,
       and a uniform slowdown of the leaves moves the mean by more than the
       5 ps aim.
     - serious
     - The tree saves power with fewer and better placed buffers within
       1.5's contract, the skew is not loosened, the hold buffers of a wider
       spread count against the saving, and the delay chain is sized on
       1.6's own routed tree to the mean nearest 310 ps.
     - the clock check at SS, TT and FF on the routed layout with the mean
       aim (``make power-check-own``) and sign-off's clocks check (run
       power-signoff-1)
   * - P3
     - The post-route recovery sized cells down and swapped SLVT to LVT with
       no exclusion, while the chain's last step is an SLVT twin worth 4 to
       5 ps and a few slowed buffers to the reflected pair's SRAM clock pins
       exceed the insertion margin, and only hold was checked after it.
     - serious
     - The recovery is a stage of its own after the delay chain's stage, with
       the clock tree, the chain, the clock gates, the registers and the
       spares kept out (``dont_touch``), and setup, slew and capacitance
       mended after it. Sign-off's setup at SS, hold at SS, TT and FF and the
       clock check run on its result.
     - the stage's report ``power_recovery.rpt``, the clock check after it
       and sign-off (run power-signoff-1)
   * - P4
     - With the synchronized reset registered together with an early enable,
       the gate stays open in the first cycle after ``rst_n`` ends, when D is
       no longer forced, so a counter such as ``LINE_COUNT`` would load 1
       before any line.
     - minor
     - Only the functional term is ever registered, and the reset is ORed in
       after that register. No enable needed to be computed early, and the
       three follower gates register only their functional term.
     - the testbench's reads in the first cycle after each reset
       (``+test=core_reset +seed=3``, ``+test=port_reset +seed=4``) on the
       patched RTL (``make power-regression``) and on the final netlist in
       sign-off's gatesim (run power-signoff-1); ``make
       power-regression-bad`` fails with ``LINE_COUNT``'s gate lacking its
       reset term
   * - P5
     - SLVT swap-back cannot carry the saving: the leakage of every SLVT cell
       that the share allows is about 0.1 mW at TT, against the 2.3 mW that
       10% of the block's own power needed in the plan's estimate.
     - minor
     - The swap is not an expected source, and the recovery makes it only
       where setup keeps its aim, which costs no hold buffer.
     - the analysis record ``runs/power-analysis.rst``, which names where
       the saving comes from
