include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_DIR = build

DESIGN = cuckoo_reg
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR = $(BUILD_DIR)/synth
LAYOUT_DIR = $(BUILD_DIR)/layout
STAMP_DIR = $(BUILD_DIR)/stamps
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
# the netlist that the layout starts from, and the settings read over flow/settings.tcl, for a derivative outline
export LAYOUT_NETLIST ?= $(NETLIST)
export LAYOUT_SETTINGS ?=
# further settings files that those settings read
LAYOUT_SETTINGS_READS ?=
# a layout that shares another's flow up to global placement names that layout's placement before the stitch
export PLACEMENT_FROM ?=
LAYOUT_LIMITS ?= signoff/$(DESIGN).limits.toml
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
# checks that each sign-off run runs at once (THREADS stays the layout tools' thread count)
SIGNOFF_JOBS ?= $(THREADS)
# synthesis and the equivalence check read one copy of the RTL, taken as synthesis starts
RTL_COPY = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

# a layout may run scripts of its own at the floorplan and the clock tree, naming the files that they read,
# and may finish from the database of a stage of its own after the routed hold repair
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_READS ?=
CLOCK_TREE_SCRIPT ?= flow/clock_tree.tcl
CLOCK_TREE_READS ?=
FINISH_SCRIPT ?= flow/finish.tcl
FINISH_INPUT ?= route_shift_hold

FLOW_COMMON = flow/settings.tcl flow/setup.tcl flow/rc.tcl flow/scan.tcl constraints/func.sdc
stamp = $(STAMP_DIR)/$(1).sha

.PHONY: all synth floorplan power-grid scan global-place place clock-tree route gds views pictures ci-flow floorplan-check floorplan-check-fails equivalence early function ci signoff FORCE
all: place

include flow/stamps.mk

STAMP_FILES_rtl = $(RTL_FILES)
STAMP_FILES_synthesis = $(SYNTH_SCRIPT) tools/tools.mk constraints/func.sdc
STAMP_FILES_common = $(FLOW_COMMON) $(LAYOUT_SETTINGS) $(LAYOUT_SETTINGS_READS)
STAMP_FILES_floorplan = $(strip $(FLOORPLAN_SCRIPT) $(FLOORPLAN_READS))
STAMP_FILES_power_grid = flow/power_grid.tcl
STAMP_FILES_scan_swap = flow/scan_swap.tcl
STAMP_FILES_global_place = flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl
STAMP_FILES_detail_place = flow/detail_place.tcl
STAMP_FILES_clock_tree = $(strip $(CLOCK_TREE_SCRIPT) $(CLOCK_TREE_READS) $(FLOW_STEP_DIR)/clock_tree_repair.tcl)
STAMP_FILES_global_route = flow/global_route.tcl
STAMP_FILES_shift_hold = flow/shift_hold.tcl constraints/shift.sdc
STAMP_FILES_detail_route = flow/detail_route.tcl
STAMP_FILES_clock_balance = flow/clock_balance.tcl $(FLOW_STEP_DIR)/routed_clock_balance.tcl
STAMP_FILES_route_shift_hold = flow/route_shift_hold.tcl $(FLOW_STEP_DIR)/routed_hold.tcl
STAMP_FILES_finish = $(FINISH_SCRIPT)
STAMP_FILES_gds_merge = flow/gds_merge.py
STAMP_FILES_pictures = flow/settings.tcl flow/pictures.tcl
STAMP_FILES_ci = flow/ci_checks.tcl tools/check_log.sh checks/floorplan_check.py flow/settings.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SETTINGS_READS)

# synthesis
synth: $(NETLIST)
$(NETLIST): $(call stamp,rtl) $(call stamp,synthesis)
	@rm -rf $(SYNTH_DIR)/rtl
	@mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(THREADS) constraints/func.sdc $(RTL_COPY) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@cat $(SYNTH_DIR)/cells.rpt

# layout stages, each from the database of the one before
$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_NETLIST) $(call stamp,common) $(call stamp,floorplan)
	@mkdir -p $(LAYOUT_DIR)
	$(PNR) -log $(LAYOUT_DIR)/floorplan.log $(FLOORPLAN_SCRIPT) > /dev/null || (tail -20 $(LAYOUT_DIR)/floorplan.log; exit 1)
	@grep "^floorplan:" $(LAYOUT_DIR)/floorplan.log

$(LAYOUT_DIR)/power_grid.odb: $(LAYOUT_DIR)/floorplan.odb $(call stamp,power_grid)
	$(PNR) -log $(LAYOUT_DIR)/power_grid.log flow/power_grid.tcl > /dev/null || (tail -20 $(LAYOUT_DIR)/power_grid.log; exit 1)

$(LAYOUT_DIR)/scan_swap.odb: $(LAYOUT_DIR)/power_grid.odb $(call stamp,scan_swap)
	$(PNR) -log $(LAYOUT_DIR)/scan_swap.log flow/scan_swap.tcl > /dev/null || (tail -20 $(LAYOUT_DIR)/scan_swap.log; exit 1)
	@grep "^scan swap:" $(LAYOUT_DIR)/scan_swap.log

ifeq ($(PLACEMENT_FROM),)
PLACEMENT_INPUT = $(LAYOUT_DIR)/scan_swap.odb
PLACEMENT_LOGS = $(LAYOUT_DIR)/floorplan.log $(LAYOUT_DIR)/power_grid.log $(LAYOUT_DIR)/scan_swap.log
else
# the stages up to global placement and their logs are those of the layout that ran them
PLACEMENT_INPUT = $(PLACEMENT_FROM) $(call stamp,common)
PLACEMENT_LOGS =
endif
$(LAYOUT_DIR)/global_place.odb: $(PLACEMENT_INPUT) $(call stamp,global_place)
	@mkdir -p $(LAYOUT_DIR)
	$(PNR) -log $(LAYOUT_DIR)/global_place.log flow/global_place.tcl > /dev/null || (tail -20 $(LAYOUT_DIR)/global_place.log; exit 1)
	@grep "^spares:\|^scan stitch:" $(LAYOUT_DIR)/global_place.log

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/global_place.odb $(call stamp,detail_place)
	$(PNR) -log $(LAYOUT_DIR)/detail_place.log flow/detail_place.tcl > /dev/null || (tail -20 $(LAYOUT_DIR)/detail_place.log; exit 1)
	@cat $(LAYOUT_DIR)/place_timing.rpt | head -4

$(LAYOUT_DIR)/clock_tree.odb: $(LAYOUT_DIR)/place.odb $(call stamp,clock_tree)
	$(PNR) -log $(LAYOUT_DIR)/clock_tree.log $(CLOCK_TREE_SCRIPT) > /dev/null || (tail -20 $(LAYOUT_DIR)/clock_tree.log; exit 1)
	@head -3 $(LAYOUT_DIR)/clock_tree.rpt

$(LAYOUT_DIR)/global_route.odb: $(LAYOUT_DIR)/clock_tree.odb $(call stamp,global_route)
	$(PNR) -log $(LAYOUT_DIR)/global_route.log flow/global_route.tcl > /dev/null || (tail -20 $(LAYOUT_DIR)/global_route.log; exit 1)
	@head -3 $(LAYOUT_DIR)/global_route.rpt

$(LAYOUT_DIR)/shift_hold.odb: $(LAYOUT_DIR)/global_route.odb $(call stamp,shift_hold)
	$(PNR) -log $(LAYOUT_DIR)/shift_hold.log flow/shift_hold.tcl > /dev/null || (tail -20 $(LAYOUT_DIR)/shift_hold.log; exit 1)
	@head -2 $(LAYOUT_DIR)/shift_hold.rpt

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/shift_hold.odb $(call stamp,detail_route)
	$(PNR) -log $(LAYOUT_DIR)/detail_route.log flow/detail_route.tcl > /dev/null || (tail -20 $(LAYOUT_DIR)/detail_route.log; exit 1)

$(LAYOUT_DIR)/clock_balance.odb: $(LAYOUT_DIR)/route.odb $(call stamp,clock_balance)
	$(PNR) -log $(LAYOUT_DIR)/clock_balance.log flow/clock_balance.tcl > /dev/null || (tail -20 $(LAYOUT_DIR)/clock_balance.log; exit 1)
	@head -2 $(LAYOUT_DIR)/clock_balance.rpt

$(LAYOUT_DIR)/route_shift_hold.odb: $(LAYOUT_DIR)/clock_balance.odb $(call stamp,route_shift_hold)
	$(PNR) -log $(LAYOUT_DIR)/route_shift_hold.log flow/route_shift_hold.tcl > /dev/null || (tail -20 $(LAYOUT_DIR)/route_shift_hold.log; exit 1)
	@head -2 $(LAYOUT_DIR)/route_shift_hold.rpt

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/$(FINISH_INPUT).odb $(call stamp,finish)
	$(PNR) -log $(LAYOUT_DIR)/finish.log $(FINISH_SCRIPT) > /dev/null || (tail -20 $(LAYOUT_DIR)/finish.log; exit 1)
	@head -3 $(LAYOUT_DIR)/final.rpt

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb $(call stamp,gds_merge)
	python3 flow/gds_merge.py $(LAYOUT_DIR)/final.def $@

include flow/views.mk

# sign-off compares the committed abstract and timing models with these
signoff: views

# pictures of the placed and the routed layout, small ones for the documents and large ones in the build folder
PICTURES_DIR = $(BUILD_DIR)/pictures
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 -exit
pictures: doc/images/placed.png doc/images/routed.png

doc/images/placed.png: $(LAYOUT_DIR)/place.odb $(call stamp,pictures)
doc/images/routed.png: $(LAYOUT_DIR)/final.odb $(call stamp,pictures)
# the viewer only warns when it cannot write a picture, so the rule looks for the file itself
doc/images/placed.png doc/images/routed.png:
	@mkdir -p $(PICTURES_DIR) $(dir $@)
	@rm -f $@ $(PICTURES_DIR)/$(notdir $@)
	PICTURE_STAGE=$(basename $(notdir $@)) PICTURE_DEF=$(basename $<).def PICTURE_SMALL=$@ \
	    PICTURE_LARGE=$(PICTURES_DIR)/$(notdir $@) $(DRAW) flow/pictures.tcl > $(PICTURES_DIR)/$(basename $(notdir $@)).log 2>&1 \
	    || (tail -20 $(PICTURES_DIR)/$(basename $(notdir $@)).log; exit 1)
	@test -s $@ && test -s $(PICTURES_DIR)/$(notdir $@) || (tail -20 $(PICTURES_DIR)/$(basename $(notdir $@)).log; exit 1)

floorplan: $(LAYOUT_DIR)/floorplan.odb
global-place: $(LAYOUT_DIR)/global_place.odb
power-grid: $(LAYOUT_DIR)/power_grid.odb
scan: $(LAYOUT_DIR)/scan_swap.odb
place: $(LAYOUT_DIR)/place.odb
clock-tree: $(LAYOUT_DIR)/clock_tree.odb
route: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds

# checks of every landing: through global placement
ci-flow: $(LAYOUT_DIR)/ci_checks.ok
$(LAYOUT_DIR)/ci_checks.ok: $(LAYOUT_DIR)/global_place.odb $(call stamp,ci)
	@rm -f $@
	$(PNR) -log $(LAYOUT_DIR)/ci_checks.log flow/ci_checks.tcl > /dev/null || (grep -i "error\|fail" $(LAYOUT_DIR)/ci_checks.log; exit 1)
	$(PNR_LOG_CHECK) $(dir $(LAYOUT_NETLIST))synth.log $(PLACEMENT_LOGS) $(LAYOUT_DIR)/global_place.log \
	    $(LAYOUT_DIR)/ci_checks.log
	python3 checks/floorplan_check.py $(LAYOUT_DIR)/global_place.def --limits $(LAYOUT_LIMITS)
	@touch $@

floorplan-check: $(LAYOUT_DIR)/place.odb
	python3 checks/floorplan_check.py $(LAYOUT_DIR)/place.def --limits $(LAYOUT_LIMITS)

# expected failure: the check must reject a square core, an SRAM that does not face its channel,
# a pixel input on the east edge and a chain that ends on a first synchronizer stage
floorplan-check-fails:
	@mkdir -p $(BUILD_DIR)/tests
	python3 tests/cases/make_bad_floorplan.py $(BUILD_DIR)/tests
	cmp $(BUILD_DIR)/tests/bad_floorplan.def tests/cases/bad_floorplan.def
	python3 checks/floorplan_check.py tests/cases/bad_floorplan.def --chains tests/cases/bad_scan_chains.txt \
	    > $(BUILD_DIR)/tests/bad_floorplan.txt; test $$? -eq 1
	grep -q "aspect 1.000, target 1.6" $(BUILD_DIR)/tests/bad_floorplan.txt
	grep -q "u_trans_delay.u_even.u_macro has orientation N, not FN" $(BUILD_DIR)/tests/bad_floorplan.txt
	grep -q "pin trans_in_valid is on the right edge, not left" $(BUILD_DIR)/tests/bad_floorplan.txt
	grep -q "chain 3 ends on u_core_sync.stage1" $(BUILD_DIR)/tests/bad_floorplan.txt
	@echo "floorplan check failed on tests/cases/bad_floorplan.def as expected"

# the last netlist of the checks above against the RTL
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_RTL ?= $(RTL_COPY)
equivalence: $(LAYOUT_DIR)/global_place.odb
	$(EQUIV) $(BUILD_DIR)/equivalence $(LAYOUT_DIR)/global_place.v $(EQUIV_STAGES) $(THREADS) $(EQUIV_BUDGET_S) $(EQUIV_RTL)

early: $(LAYOUT_DIR)/ci_checks.ok
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/global_place.def

# sign-off of the RTL and its bench: lock, design, bench, coverage and mutants
function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/function

# every landing: the RTL checks, the expected outputs against a fresh run of their generator, the flow through
# global placement with its own checks, the equivalence of its netlist with the RTL, the early sign-off of the
# placed design, the expected failures of the floorplan check and the regeneration check, the RTL checks of
# ECO 1's patched copy, and the sign-off of that copy's RTL and bench at the 1.0 GHz grade's clk period with
# its runs at more cfg_clk phases and their expected failure, the sign-off of ECO 2's patched copy's bench with
# all its runs and expected outputs, then the power layout: the locked limits, design file and bench of its
# patched copy with the runs of 1.5's regression, and its flow through global placement (with spare creation),
# equivalence and early sign-off. The placements of the compact derivative and the spare layout, which make
# signoff rebuilds, are left out of CI to keep it near 20 minutes.
ci: function check-cases ci-flow equivalence early floorplan-check-fails check-cases-bad eco-function grade-function \
    grade-phases grade-phases-bad eco2-ci power-all-ci

# the power copy's RTL checks and its layout through global placement run side by side
.PHONY: derivatives-ci power-all-ci
power-all-ci: $(POWER_NETLIST)
	$(MAKE) --no-print-directory -j2 power-rtl-ci power-ci

# the spare layout goes on from the derivative's global placement, and the two then run side by side
derivatives-ci: compact-global-place
	$(MAKE) --no-print-directory -j2 compact-ci spares-ci

# outside CI: the whole flow to GDS, the full sign-off and the project's own checks, first of release 1.0,
# then of ECO 1 on its routed database, then of the 1.0 GHz grade on ECO 1's, with the expected failure of
# the grade's routed-timing gate, then of the compact derivative laid out anew from ECO 1's netlist, of the
# spare layout, which goes on from the derivative's global placement, of ECO 2 on the spare layout's routed
# database, with the expected failures of its own checks, and last of the power layout, laid out anew from the
# power patch's netlist, with the expected failures of its own checks
signoff: gds
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/full
	$(MAKE) check-own
	$(MAKE) eco-signoff
	$(MAKE) eco-check-own
	$(MAKE) grade-signoff
	$(MAKE) grade-check-own
	$(MAKE) grade-route-check-bad
	$(MAKE) compact-signoff
	$(MAKE) compact-check-own
	$(MAKE) spares-signoff
	$(MAKE) spares-check-own
	$(MAKE) spares-check-bad
	$(MAKE) eco2-signoff
	$(MAKE) eco2-check-own
	$(MAKE) eco2-check-bad
	$(MAKE) power-signoff
	$(MAKE) power-check-own
	$(MAKE) power-check-bad

# the expected outputs of the patched copy are regenerated with the copy's own generator
check-own check-cases check-cases-bad: eco-sources

include eco/eco1.mk
include eco/eco2.mk
include eco/eco2_bench.mk
include eco/power.mk
include grade/grade.mk
include compact/compact.mk
include spares/spares.mk
include power/power.mk
include checks/checks.mk
