CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
include tools/checks_tools.mk
# the router command of the views' read-back, when this file is run on its own
ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

# the scripts share checks/cell_models.py, and no byte code is left beside it
export PYTHONDONTWRITEBYTECODE = 1

CHECK_BUILD = $(or $(BUILD_DIR),build)
CHECK_LAYOUT = $(CHECK_BUILD)/layout
CHECK_WORK = $(CHECK_BUILD)/checks
CHECK_THREADS = 4
CHECK_STA = sta -no_splash -threads $(CHECK_THREADS) -exit
CHECK_MAKE = $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) BUILD_DIR=$(CHECK_BUILD)
# the synthesized netlist of the layout, and the limits of its outline
CHECK_NETLIST = $(CHECK_BUILD)/synth/cuckoo_reg.v
CHECK_LIMITS = signoff/cuckoo_reg.limits.toml
FOURSTATE_NETLISTS = $(CHECK_NETLIST) $(CHECK_LAYOUT)/final.v
# the RTL of the four-state run and the clock periods that the timing checks must find in the constraints;
# an ECO's checks name the patched copy's design file
CHECK_DESIGN = design.json

# cell functions for the netlist simulations; they are the same at every corner
CELL_LIBERTY_DIR = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
CELL_LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(CELL_LIBERTY_DIR)/asap7sc7p5t_,INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    SIMPLE_$(vt)_TT_nldm_211120.lib.gz AO_$(vt)_TT_nldm_211120.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
    SEQ_$(vt)_TT_nldm_220123.lib))

OWN_CHECKS = check-scan check-fourstate check-slvt check-feedback check-clocks check-lanes check-cases check-solver \
    check-pins check-views check-floorplan
# the checks of a layout, which an ECO's layout gets too, with the floorplan and scan check of its final DEF
LAYOUT_CHECKS = check-scan check-fourstate check-slvt check-feedback check-clocks check-pins check-views check-floorplan

.PHONY: check-own check-own-bad check-layout check-floorplan check-clocks-mean-bad check-period-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

# every check runs, and the target fails at the end if any of them did
check-own:
	@failed=""; for target in $(OWN_CHECKS); do $(CHECK_MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; echo FAIL; exit 1; fi; echo PASS

check-layout:
	@failed=""; for target in $(LAYOUT_CHECKS); do $(CHECK_MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; echo FAIL; exit 1; fi; echo PASS

check-floorplan:
	python3 checks/floorplan_check.py $(CHECK_LAYOUT)/final.def --chains $(CHECK_LAYOUT)/scan_chains.txt --limits $(CHECK_LIMITS)

check-scan:
	python3 checks/scan_shift.py --simulator "$(FOURSTATE_SIM)" --netlist $(CHECK_LAYOUT)/final.v \
	    --chains $(CHECK_LAYOUT)/scan_chains.txt --work $(CHECK_WORK)/scan_shift --liberty $(CELL_LIBERTY)

check-fourstate:
	python3 checks/four_state.py --simulator "$(FOURSTATE_SIM)" --design $(CHECK_DESIGN) \
	    $(addprefix --netlist ,$(FOURSTATE_NETLISTS)) --work $(CHECK_WORK)/four_state --liberty $(CELL_LIBERTY)

check-slvt:
	python3 checks/slvt_share.py $(CHECK_NETLIST) $(CHECK_LAYOUT)/final.def

check-feedback:
	DESIGN_FILE=$(CHECK_DESIGN) LAYOUT_DIR=$(CHECK_LAYOUT) $(CHECK_STA) checks/feedback_timing.tcl

check-clocks:
	python3 checks/clock_report.py --layout $(CHECK_LAYOUT) --design $(CHECK_DESIGN) --work $(CHECK_WORK)/clock_report

# every bench run at 7 and 11 lanes, each lane count built in its own folder
check-lanes:
	python3 checks/lane_counts.py --simulator "$(BENCH_SIM)" --work $(CHECK_WORK)/lane_counts

# the committed expected outputs, all lane counts, against a fresh run of their generator, and those of ECO 1
# against its patched generator in the patched copy
ECO_GENERATOR = $(CHECK_BUILD)/eco1/src/tests/cases/generate.py
check-cases:
	python3 checks/regenerate_cases.py --work $(CHECK_BUILD)/tests/cases --skip eco1 --skip eco2
	python3 checks/regenerate_cases.py --cases tests/cases/eco1 --generator $(ECO_GENERATOR) --work $(CHECK_BUILD)/tests/cases_eco1

# every solver product saturated in turn from the solver's inputs, against the model's arithmetic
check-solver:
	python3 checks/solver_unit.py --simulator "$(FOURSTATE_SIM)" --work $(CHECK_WORK)/solver_unit

# the pin and supply tables of the integration notes, generated from the routed layout
check-pins:
	python3 checks/pin_table.py $(CHECK_LAYOUT)/final.def --document doc/integration.rst

# expected failures, each on a damaged input
check-own-bad: $(addsuffix -bad,$(OWN_CHECKS)) check-clocks-mean-bad check-period-bad

check-scan-bad:
	@mkdir -p $(CHECK_WORK)/bad
	python3 tests/cases/damage_scan_netlist.py $(CHECK_LAYOUT)/final.v $(CHECK_LAYOUT)/scan_chains.txt \
	    $(CHECK_WORK)/bad/scan_enable_cut.v --chain 5 --position 700
	python3 checks/scan_shift.py --simulator "$(FOURSTATE_SIM)" --netlist $(CHECK_WORK)/bad/scan_enable_cut.v \
	    --chains $(CHECK_LAYOUT)/scan_chains.txt --work $(CHECK_WORK)/bad/scan_shift --liberty $(CELL_LIBERTY) \
	    > $(CHECK_WORK)/bad/scan_shift.txt; test $$? -eq 1
	grep -E "^ +5 clk .* first error" $(CHECK_WORK)/bad/scan_shift.txt
	test "$$(grep -c ' pass$$' $(CHECK_WORK)/bad/scan_shift.txt)" -eq 8
	tail -1 $(CHECK_WORK)/bad/scan_shift.txt | grep -qx FAIL
	@echo "scan shift failed on chain 5 with a flop's scan enable tied low, as expected"

check-fourstate-bad:
	@mkdir -p $(CHECK_WORK)/bad
	python3 tests/cases/make_bad_four_state.py $(CHECK_WORK)/bad
	cmp $(CHECK_WORK)/bad/bad_output_stage.sv tests/cases/bad_output_stage.sv
	python3 checks/four_state.py --simulator "$(FOURSTATE_SIM)" --work $(CHECK_WORK)/bad/four_state \
	    --swap rtl/output_stage.sv=tests/cases/bad_output_stage.sv > $(CHECK_WORK)/bad/four_state.txt; test $$? -eq 1
	grep -E "^ +refl_out_valid +[0-9]+ +[1-9]" $(CHECK_WORK)/bad/four_state.txt
	tail -1 $(CHECK_WORK)/bad/four_state.txt | grep -qx FAIL
	@echo "four-state check failed on an output stage without the reset of refl_out_valid, as expected"

check-slvt-bad:
	@mkdir -p $(CHECK_WORK)/bad
	python3 tests/cases/make_bad_slvt.py $(CHECK_WORK)/bad
	cmp $(CHECK_WORK)/bad/bad_slvt.def tests/cases/bad_slvt.def
	python3 checks/slvt_share.py tests/cases/bad_slvt.def > $(CHECK_WORK)/bad/slvt_share.txt; test $$? -eq 1
	grep -E "tests/cases/bad_slvt.def +105 +32 +30.5% .* fail$$" $(CHECK_WORK)/bad/slvt_share.txt
	tail -1 $(CHECK_WORK)/bad/slvt_share.txt | grep -qx FAIL
	@echo "SLVT share check failed at 30.5% with its clock buffers counted, as expected"

check-feedback-bad:
	@mkdir -p $(CHECK_WORK)/bad/slow_wires
	ln -sf $(abspath $(CHECK_LAYOUT)/final.v) $(CHECK_WORK)/bad/slow_wires/final.v
	python3 tests/cases/damage_spef.py $(CHECK_LAYOUT)/final.spef $(CHECK_WORK)/bad/slow_wires/final.spef --factor 10
	DESIGN_FILE=$(CHECK_DESIGN) LAYOUT_DIR=$(CHECK_WORK)/bad/slow_wires $(CHECK_STA) checks/feedback_timing.tcl \
	    > $(CHECK_WORK)/bad/feedback_timing.txt; test $$? -eq 1
	grep -E "^worst setup slack +-[0-9.]+ ps" $(CHECK_WORK)/bad/feedback_timing.txt
	tail -1 $(CHECK_WORK)/bad/feedback_timing.txt | grep -qx FAIL
	@echo "feedback timing failed with every wire ten times slower, as expected"

check-clocks-bad:
	@mkdir -p $(CHECK_WORK)/bad/slow_clock_leaf
	ln -sf $(abspath $(CHECK_LAYOUT)/final.v) $(CHECK_WORK)/bad/slow_clock_leaf/final.v
	python3 tests/cases/damage_spef.py $(CHECK_LAYOUT)/final.spef $(CHECK_WORK)/bad/slow_clock_leaf/final.spef \
	    --nets clknet_leaf_1_clk --factor 10
	python3 checks/clock_report.py --layout $(CHECK_WORK)/bad/slow_clock_leaf --design $(CHECK_DESIGN) \
	    --work $(CHECK_WORK)/bad/clock_report > $(CHECK_WORK)/bad/clock_report.txt; test $$? -eq 1
	grep -E "^missed at SS: insertion delay, skew" $(CHECK_WORK)/bad/clock_report.txt
	tail -1 $(CHECK_WORK)/bad/clock_report.txt | grep -qx FAIL
	@echo "clock report failed on a clock leaf net with ten times its resistance and capacitance, as expected"

# the root net of the tree three times slower moves every register later, and the mean out of its bound
check-clocks-mean-bad:
	@mkdir -p $(CHECK_WORK)/bad/slow_clock_root
	ln -sf $(abspath $(CHECK_LAYOUT)/final.v) $(CHECK_WORK)/bad/slow_clock_root/final.v
	python3 tests/cases/damage_spef.py $(CHECK_LAYOUT)/final.spef $(CHECK_WORK)/bad/slow_clock_root/final.spef \
	    --nets clknet_0_clk --factor 3
	python3 checks/clock_report.py --layout $(CHECK_WORK)/bad/slow_clock_root --design $(CHECK_DESIGN) \
	    --work $(CHECK_WORK)/bad/clock_report_root > $(CHECK_WORK)/bad/clock_report_root.txt; test $$? -eq 1
	grep -E "^  mean register latency +3[2-9][0-9]\.[0-9] ps, \+[0-9.]+ ps from 310" $(CHECK_WORK)/bad/clock_report_root.txt
	grep -E "^missed at SS: .*mean register latency" $(CHECK_WORK)/bad/clock_report_root.txt
	tail -1 $(CHECK_WORK)/bad/clock_report_root.txt | grep -qx FAIL
	@echo "clock report failed on the mean register latency with the tree's root net three times slower, as expected"

check-lanes-bad:
	@mkdir -p $(CHECK_WORK)/bad
	python3 checks/lane_counts.py --simulator "$(BENCH_SIM)" --work $(CHECK_WORK)/bad/lane_counts \
	    --lanes 11 --runs lags --expected tests/cases > $(CHECK_WORK)/bad/lane_counts.txt; test $$? -eq 1
	grep -E "^ +lags +3696 +[1-9][0-9]* +[0-9.]+ +fail$$" $(CHECK_WORK)/bad/lane_counts.txt
	grep -F "cycle 600 fit: valid 1 data 00ff0001fffd88e80000021c, expected valid 1 data 00ef0001fffd3503fffef685" \
	    $(CHECK_WORK)/bad/lane_counts.txt
	tail -1 $(CHECK_WORK)/bad/lane_counts.txt | grep -qx FAIL
	@echo "the 11-lane design failed the lags run against the 9-lane expected outputs, as expected"

check-cases-bad:
	python3 tests/cases/make_bad_model.py $(CHECK_WORK)/bad
	python3 checks/regenerate_cases.py --work $(CHECK_WORK)/bad/cases --skip eco1 --skip eco2 --model $(CHECK_WORK)/bad/bad_cuckoo_reg_model.py \
	    > $(CHECK_WORK)/bad/regenerate_cases.txt; test $$? -eq 1
	test "$$(grep -c '^  differs ' $(CHECK_WORK)/bad/regenerate_cases.txt)" -eq 6
	test "$$(grep -c -E '^  differs (lanes_(7|11)/)?fit_queue/(fit|cmd).hex at line' $(CHECK_WORK)/bad/regenerate_cases.txt)" -eq 6
	tail -1 $(CHECK_WORK)/bad/regenerate_cases.txt | grep -qx FAIL
	@echo "the regenerated expected outputs differed in the fit queue run at every lane count with a three-deep queue, as expected"

check-solver-bad:
	@mkdir -p $(CHECK_WORK)/bad
	python3 checks/damage_solver.py rtl/solver.sv $(CHECK_WORK)/bad/solver_gain_flag.sv
	python3 checks/solver_unit.py --simulator "$(FOURSTATE_SIM)" --work $(CHECK_WORK)/bad/solver_unit \
	    --swap rtl/solver.sv=$(CHECK_WORK)/bad/solver_gain_flag.sv > $(CHECK_WORK)/bad/solver_unit.txt; test $$? -eq 1
	test "$$(grep -c -E '^  case gain_error[01][+-], record of line [0-9]+: status_sat 0, expected 1$$' \
	    $(CHECK_WORK)/bad/solver_unit.txt)" -eq 4
	grep -qx "  8 mismatches" $(CHECK_WORK)/bad/solver_unit.txt
	tail -1 $(CHECK_WORK)/bad/solver_unit.txt | grep -qx FAIL
	@echo "solver unit bench failed on the four gain product cases with their flag taken outside update stage 4, as expected"

# hand-off views read back as the chip level reads them, against sign-off's own figures
SIGNOFF_REPORT = $(CHECK_BUILD)/signoff/full/report.json
VIEWS_CHECK = $(or $(PYTHON_EXE),python3) checks/views_check.py --layout $(CHECK_LAYOUT) --router "$(PNR)" \
    --report $(SIGNOFF_REPORT) --threads $(CHECK_THREADS)

.PHONY: check-views check-views-bad
check-views:
	$(VIEWS_CHECK) --views $(CHECK_BUILD)/views --design $(CHECK_DESIGN) --work $(CHECK_WORK)/views

check-views-bad:
	@mkdir -p $(CHECK_WORK)/bad
	python3 checks/damage_views.py $(CHECK_BUILD)/views $(CHECK_WORK)/bad/views
	$(VIEWS_CHECK) --views $(CHECK_WORK)/bad/views --design $(CHECK_DESIGN) --work $(CHECK_WORK)/bad/views_check \
	    --parts lef,gds,timing > $(CHECK_WORK)/bad/views_check.txt; test $$? -eq 1
	test "$$(grep -c 'report was not made on' $(CHECK_WORK)/bad/views_check.txt)" -eq 0
	grep "pin trans_in_valid is on the east edge, not west" $(CHECK_WORK)/bad/views_check.txt
	grep "pin trans_in_valid: abstract shapes .* not in the GDS" $(CHECK_WORK)/bad/views_check.txt
	grep "the abstract obstructs M9 with 1 shapes beside the supply pins" $(CHECK_WORK)/bad/views_check.txt
	grep -E "func SS setup slack -?[0-9.]+ ps differs from sign-off's" $(CHECK_WORK)/bad/views_check.txt
	test "$$(grep -c 'shift .* differs from sign-off' $(CHECK_WORK)/bad/views_check.txt)" -eq 0
	tail -1 $(CHECK_WORK)/bad/views_check.txt | grep -qx FAIL
	@echo "views check failed on a pixel input moved to the east edge, M9 obstructed and func budgets without reference register, as expected"

check-floorplan-bad:
	@mkdir -p $(CHECK_WORK)/bad
	python3 checks/floorplan_check.py tests/cases/bad_floorplan.def --chains tests/cases/bad_scan_chains.txt \
	    > $(CHECK_WORK)/bad/floorplan_check.txt; test $$? -eq 1
	grep -q "aspect 1.000, target 1.6" $(CHECK_WORK)/bad/floorplan_check.txt
	grep -q "chain 3 ends on u_core_sync.stage1" $(CHECK_WORK)/bad/floorplan_check.txt
	@echo "floorplan and scan check failed on a square core and a chain that ends on a first synchronizer stage, as expected"

check-pins-bad:
	@mkdir -p $(CHECK_WORK)/bad
	awk '/^ *- cfg_rdata\[/ { skip = 1 } !skip { print } skip && /;$$/ { skip = 0 }' $(CHECK_LAYOUT)/final.def \
	    > $(CHECK_WORK)/bad/no_rdata.def
	python3 checks/pin_table.py $(CHECK_WORK)/bad/no_rdata.def > $(CHECK_WORK)/bad/pin_table.txt 2>&1; test $$? -eq 1
	grep -q "PINS says 723 pins, the section holds 691" $(CHECK_WORK)/bad/pin_table.txt
	@echo "pin table failed on a DEF without the cfg_rdata pins, as expected"

# spare cells of release 1.4 against their table, the grid and the clusters on cfg_clk found again from the DEF
# and the settings, and the chains; a metal change's layout names the table of the spares it uses
.PHONY: check-spares check-spares-bad check-spares-bad-cells
SPARES_USED =
SPARES_CHECK = python3 checks/spare_check.py
SPARES_BAD = $(CHECK_WORK)/bad/spares
check-spares:
	$(SPARES_CHECK) --table $(CHECK_LAYOUT)/spare_cells.csv --def $(CHECK_LAYOUT)/final.def \
	    --chains $(CHECK_LAYOUT)/scan_chains.txt $(if $(SPARES_USED),--used $(SPARES_USED))

# the expected failures on damaged cells hold for any layout with the spare grid; those on wired spares name
# nets of release 1.4's layout
check-spares-bad-cells:
	@mkdir -p $(CHECK_WORK)/bad
	python3 tests/cases/damage_spares.py $(CHECK_LAYOUT)/final.def $(CHECK_LAYOUT)/scan_chains.txt \
	    $(CHECK_LAYOUT)/spare_cells.csv $(SPARES_BAD)
	$(SPARES_CHECK) --table $(SPARES_BAD)/spare_cells.csv --def $(SPARES_BAD)/spares.def \
	    --chains $(SPARES_BAD)/scan_chains.txt > $(CHECK_WORK)/bad/spare_check.txt; test $$? -eq 1
	grep -x "spare_03_nand0 A is on no net, not on the tie net spare_03_low" $(CHECK_WORK)/bad/spare_check.txt
	grep -E "^cluster 12 \([a-z0-9_]+\) has 19 of its 19 cells missing from the DEF$$" $(CHECK_WORK)/bad/spare_check.txt
	grep -x "spare_25_flop1 is in no scan chain" $(CHECK_WORK)/bad/spare_check.txt
	grep -E "^cluster 14 \(north_r2_c2\) stands [0-9.]+ um from its grid point [0-9.]+ [0-9.]+, limit [0-9.]+$$" \
	    $(CHECK_WORK)/bad/spare_check.txt
	grep -E "^cluster 30 has grid point [0-9.]+ [0-9.]+ \(gap2_0\) in the table, the DEF and the settings give " \
	    $(CHECK_WORK)/bad/spare_check.txt
	grep -x "the flops of cluster 11 are on cfg_clk, not clk, since the clusters nearest the cfg_clk registers are 10 and 16" \
	    $(CHECK_WORK)/bad/spare_check.txt
	tail -1 $(CHECK_WORK)/bad/spare_check.txt | grep -qx FAIL
	@echo "spare check failed on a floating gate input, a missing cluster, a spare flop out of its chain, a cluster moved" \
	    "off its grid point, a wrong grid point in the table and the cfg_clk flops of a wrong cluster, as expected"

check-spares-bad: check-spares-bad-cells
	python3 tests/cases/damage_spares_used.py $(CHECK_LAYOUT)/final.def $(SPARES_BAD)_used
	$(SPARES_CHECK) --table $(CHECK_LAYOUT)/spare_cells.csv --def $(SPARES_BAD)_used/spares.def \
	    --chains $(CHECK_LAYOUT)/scan_chains.txt --used $(SPARES_BAD)_used/used.csv \
	    > $(CHECK_WORK)/bad/spare_check_used.txt; test $$? -eq 1
	grep -x "spare_05_nand1 A is on net _019081_, not on the tie net spare_05_low, and the used table does not list it" \
	    $(CHECK_WORK)/bad/spare_check_used.txt
	grep -x "spare_09_inv0 A is still on the tie net spare_09_low, though the used table lists spare_09_inv0 as used" \
	    $(CHECK_WORK)/bad/spare_check_used.txt
	test "$$(grep -c spare_07_nor0 $(CHECK_WORK)/bad/spare_check_used.txt)" -eq 0
	tail -1 $(CHECK_WORK)/bad/spare_check_used.txt | grep -qx FAIL
	@echo "spare check failed on a wired spare missing from the used table and a listed spare left tied, as expected"

# the layout timed at its own period against a design file whose clk period is one sixteenth shorter
# (1.000 ns for releases 1.0 and 1.1), so that each timing check fails on the period alone
PERIOD_BAD_DESIGN = $(CHECK_WORK)/bad/period_design.json
PERIOD_LINE = ^clock clk period [0-9]+\.[0-9]{3} ps, design file $(PERIOD_BAD_DESIGN) [0-9]+\.[0-9]{3} ps$$
PERIOD_FAILURE = at a period other than the design file's$$
check-period-bad:
	@mkdir -p $(CHECK_WORK)/bad
	python3 tests/cases/damage_design_period.py $(CHECK_DESIGN) $(PERIOD_BAD_DESIGN) --factor 0.9375
	DESIGN_FILE=$(PERIOD_BAD_DESIGN) LAYOUT_DIR=$(CHECK_LAYOUT) $(CHECK_STA) checks/feedback_timing.tcl \
	    > $(CHECK_WORK)/bad/period_feedback.txt; test $$? -eq 1
	grep -E "$(PERIOD_LINE)" $(CHECK_WORK)/bad/period_feedback.txt
	grep -qE "$(PERIOD_FAILURE)" $(CHECK_WORK)/bad/period_feedback.txt
	grep -qE "^worst setup slack +[0-9.]+ ps" $(CHECK_WORK)/bad/period_feedback.txt
	tail -1 $(CHECK_WORK)/bad/period_feedback.txt | grep -qx FAIL
	python3 checks/clock_report.py --layout $(CHECK_LAYOUT) --design $(PERIOD_BAD_DESIGN) \
	    --work $(CHECK_WORK)/bad/period_clock_report > $(CHECK_WORK)/bad/period_clocks.txt; test $$? -eq 1
	grep -E "$(PERIOD_LINE)" $(CHECK_WORK)/bad/period_clocks.txt
	grep -qE "$(PERIOD_FAILURE)" $(CHECK_WORK)/bad/period_clocks.txt
	test "$$(grep -c '^missed at SS' $(CHECK_WORK)/bad/period_clocks.txt)" -eq 0
	tail -1 $(CHECK_WORK)/bad/period_clocks.txt | grep -qx FAIL
	$(VIEWS_CHECK) --views $(CHECK_BUILD)/views --design $(PERIOD_BAD_DESIGN) --work $(CHECK_WORK)/bad/period_views \
	    --parts timing > $(CHECK_WORK)/bad/period_views.txt; test $$? -eq 1
	grep -E "$(PERIOD_LINE)" $(CHECK_WORK)/bad/period_views.txt
	grep -qE "$(PERIOD_FAILURE)" $(CHECK_WORK)/bad/period_views.txt
	grep -qx "1 problems" $(CHECK_WORK)/bad/period_views.txt
	tail -1 $(CHECK_WORK)/bad/period_views.txt | grep -qx FAIL
	@echo "feedback timing, clock report and views check failed on a design file whose clk period is one sixteenth short of the constrained period, as expected"
