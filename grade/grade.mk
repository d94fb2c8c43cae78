# the 1.0 GHz speed grade (release 1.2): the function and layout of release 1.1, closed at a 1.000 ns core clock
GRADE_DIR = $(BUILD_DIR)/grade

STAMP_FILES_grade_design = grade/design_file.py

.PHONY: grade-design grade-function grade-phases grade-phases-bad
grade-design: $(GRADE_DIR)/design.json

# the design file of release 1.1 at the grade's clk period, with the phase runs and their table beside it
$(GRADE_DIR)/design.json: $(ECO_DIR)/design.json $(call stamp,grade_design)
	python3 grade/design_file.py $(ECO_DIR)/design.json $(GRADE_DIR)

# sign-off of the RTL and bench at 1.0 ns
grade-function: $(GRADE_DIR)/design.json
	$(SIGNOFF) run signoff/$(DESIGN)_1ghz.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(GRADE_DIR)/signoff/function

# the register-port tests at sixteen cfg_clk phases, beyond the twelve runs of the sign-off bench
grade-phases: $(GRADE_DIR)/design.json
	python3 grade/phase_runs.py --simulator "$(BENCH_SIM)" --design $(GRADE_DIR)/design.json \
	    --runs $(GRADE_DIR)/phase_runs.json --work $(GRADE_DIR)/phases

# expected failure: the phase runs of the registers test against the expected outputs of release 1.0
grade-phases-bad: $(GRADE_DIR)/design.json
	@mkdir -p $(GRADE_DIR)/phases_bad
	python3 grade/phase_runs.py --simulator "$(BENCH_SIM)" --design $(GRADE_DIR)/design.json \
	    --runs $(GRADE_DIR)/phase_runs.json --test registers --expected tests/cases --work $(GRADE_DIR)/phases_bad \
	    > $(GRADE_DIR)/phases_bad/result.txt; test $$? -eq 1
	grep -q "^16 runs in .*, 16 failed, 0 listed as misses$$" $(GRADE_DIR)/phases_bad/result.txt
	@echo "phase runs failed on the expected outputs of release 1.0 as expected"

# the timing ECO on the routed database of release 1.1: swaps and split nets, hold repair a mode, route,
# the timing of the routed layout in both modes at three corners with the clock check, then fill
GRADE_LAYOUT = $(GRADE_DIR)/layout
GRADE_PERIOD_PS = 1000
GRADE_STA = sta -no_splash -threads 2 -exit
GRADE_ENV = CORE_PERIOD_PS=$(GRADE_PERIOD_PS) SEQ_LIBERTY_DIR=$(VIEWS_WORK)/liberty GRADE_STA="$(GRADE_STA)"
GRADE_COMMON = grade/setup.tcl flow/settings.tcl flow/rc.tcl constraints/func.sdc constraints/shift.sdc

STAMP_FILES_grade_swap = $(GRADE_COMMON) grade/swap.tcl grade/timing.tcl
STAMP_FILES_grade_hold = grade/hold.tcl
STAMP_FILES_grade_route = grade/route.tcl
STAMP_FILES_grade_finish = grade/finish.tcl grade/rerouted_nets.py

.PHONY: grade-swap grade-route grade-gds grade-views grade-views-commit grade-signoff grade-check-own
grade-swap: $(GRADE_LAYOUT)/swap.odb
grade-route: $(GRADE_LAYOUT)/route_check.ok
grade-gds: $(GRADE_LAYOUT)/final.gds

$(GRADE_LAYOUT)/swap.odb: $(ECO_LAYOUT)/final.odb $(VIEW_SEQ_LIBERTY) $(call stamp,grade_swap)
	@mkdir -p $(GRADE_LAYOUT)
	$(GRADE_ENV) $(PNR) -log $(GRADE_LAYOUT)/swap.log grade/swap.tcl > /dev/null || (tail -20 $(GRADE_LAYOUT)/swap.log; exit 1)
	@grep "^swap:" $(GRADE_LAYOUT)/swap.log

$(GRADE_LAYOUT)/hold_func.odb: $(GRADE_LAYOUT)/swap.odb $(call stamp,grade_hold)
$(GRADE_LAYOUT)/hold_shift.odb: $(GRADE_LAYOUT)/hold_func.odb $(call stamp,grade_hold)
$(GRADE_LAYOUT)/hold_func.odb $(GRADE_LAYOUT)/hold_shift.odb:
	REPAIR_MODE=$(patsubst hold_%.odb,%,$(notdir $@)) $(GRADE_ENV) $(PNR) -log $(basename $@).log grade/hold.tcl > /dev/null \
	    || (tail -20 $(basename $@).log; exit 1)
	@cat $(basename $@).rpt | head -3

$(GRADE_LAYOUT)/route.odb: $(GRADE_LAYOUT)/hold_shift.odb $(call stamp,grade_route)
	$(GRADE_ENV) $(PNR) -log $(GRADE_LAYOUT)/route.log grade/route.tcl > /dev/null || (tail -20 $(GRADE_LAYOUT)/route.log; exit 1)
	@grep "^grade route:" $(GRADE_LAYOUT)/route.log

# the routed layout before fill: setup at least 0 and hold at least +5 ps in both modes at SS, TT and FF,
# and the clock check; a miss sends the ECO back to the swaps or the hold repair
GRADE_CHECK = $(GRADE_LAYOUT)/route_check
# both modes at SS, TT and FF, one session a mode, on the final.v and final.spef of a folder
define grade_timing
	for mode in func shift; do \
	    TIMING_MODE=$$mode TIMING_NETLIST=$(1)/final.v TIMING_SPEF=$(1)/final.spef TIMING_REPORT=$(1)/timing_$$mode.rpt \
	    $(GRADE_ENV) $(GRADE_STA) grade/timing.tcl > $(1)/timing_$$mode.log 2>&1 & \
	done; wait
endef
$(GRADE_LAYOUT)/route_check.ok: $(GRADE_LAYOUT)/route.odb grade/timing_gate.py $(GRADE_DIR)/design.json
	@rm -f $@
	$(call grade_timing,$(GRADE_CHECK))
	python3 grade/timing_gate.py $(GRADE_CHECK)/timing_func.rpt $(GRADE_CHECK)/timing_shift.rpt
	$(GRADE_ENV) python3 checks/clock_report.py --layout $(GRADE_CHECK) --work $(GRADE_CHECK)/clock_report \
	    --design $(GRADE_DIR)/design.json > $(GRADE_CHECK)/clock_report.txt || (cat $(GRADE_CHECK)/clock_report.txt; exit 1)
	@tail -3 $(GRADE_CHECK)/clock_report.txt
	@touch $@

# fill, the layout files, the chains and netlist that the checks and views read, and the nets that the ECO rerouted
$(GRADE_LAYOUT)/final.odb: $(GRADE_LAYOUT)/route_check.ok $(call stamp,grade_finish)
	$(GRADE_ENV) $(PNR) -log $(GRADE_LAYOUT)/finish.log grade/finish.tcl > /dev/null || (tail -20 $(GRADE_LAYOUT)/finish.log; exit 1)
	cp $(ECO_LAYOUT)/scan_chains.txt $(GRADE_LAYOUT)/scan_chains.txt
	@mkdir -p $(GRADE_DIR)/synth
	cp $(ECO_NETLIST) $(GRADE_DIR)/synth/$(DESIGN).v
	python3 grade/rerouted_nets.py $(ECO_LAYOUT)/final.def $(GRADE_LAYOUT)/final.def > $(GRADE_LAYOUT)/rerouted_nets.rpt
	@head -3 $(GRADE_LAYOUT)/rerouted_nets.rpt

$(GRADE_LAYOUT)/final.gds: $(GRADE_LAYOUT)/final.odb $(call stamp,gds_merge)
	python3 flow/gds_merge.py $(GRADE_LAYOUT)/final.def $@

grade-views: $(GRADE_LAYOUT)/final.gds
	$(MAKE) --no-print-directory -f flow/views.mk BUILD_DIR=$(GRADE_DIR) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) views

# the committed abstract and timing models of release 1.2
GRADE_VIEWS_COMMITTED = views/1.2
grade-views-commit: grade-views
	@mkdir -p $(GRADE_VIEWS_COMMITTED)
	cp $(GRADE_DIR)/views/$(DESIGN).lef $(foreach corner,SS TT FF,$(GRADE_DIR)/views/$(DESIGN)_$(corner).lib) $(GRADE_VIEWS_COMMITTED)/

grade-signoff: grade-views $(GRADE_DIR)/design.json
	$(SIGNOFF) run signoff/$(DESIGN)_1ghz.toml -j $(SIGNOFF_JOBS) --out $(GRADE_DIR)/signoff/full

# the project's own checks of the grade's layout, timed at its period
grade-check-own:
	$(MAKE) --no-print-directory -f checks/checks.mk BUILD_DIR=$(GRADE_DIR) CHECK_DESIGN=$(GRADE_DIR)/design.json \
	    CORE_PERIOD_PS=$(GRADE_PERIOD_PS) check-layout

# expected failure: the routed layout of release 1.1 at 1.000 ns misses setup at SS in the gate
.PHONY: grade-route-check-bad
grade-route-check-bad: grade/timing_gate.py $(VIEW_SEQ_LIBERTY)
	@mkdir -p $(GRADE_DIR)/route_check_bad
	ln -sf $(abspath $(ECO_LAYOUT)/final.v) $(GRADE_DIR)/route_check_bad/final.v
	ln -sf $(abspath $(ECO_LAYOUT)/final.spef) $(GRADE_DIR)/route_check_bad/final.spef
	$(call grade_timing,$(GRADE_DIR)/route_check_bad)
	python3 grade/timing_gate.py $(GRADE_DIR)/route_check_bad/timing_func.rpt $(GRADE_DIR)/route_check_bad/timing_shift.rpt \
	    > $(GRADE_DIR)/route_check_bad/gate.txt; test $$? -eq 1
	grep -E "^func +SS +-[0-9.]+ .* miss$$" $(GRADE_DIR)/route_check_bad/gate.txt
	tail -1 $(GRADE_DIR)/route_check_bad/gate.txt | grep -qx FAIL
	@echo "the routed-timing gate failed on release 1.1's layout at 1.000 ns, as expected"

# picture of the die with the swapped cells and the split buffers highlighted
.PHONY: grade-picture
grade-picture: doc/images/grade.png
doc/images/grade.png: $(GRADE_LAYOUT)/final.odb grade/picture.tcl
	@rm -f $@
	PICTURE_DEF=$(GRADE_LAYOUT)/final.def PICTURE_SWAPS=$(GRADE_LAYOUT)/swapped_cells.txt PICTURE_SMALL=$@ \
	    $(DRAW) grade/picture.tcl > $(GRADE_DIR)/picture.log 2>&1 || (tail -20 $(GRADE_DIR)/picture.log; exit 1)
	@test -s $@ || (tail -20 $(GRADE_DIR)/picture.log; exit 1)
