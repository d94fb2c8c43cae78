# release 1.6: release 1.5's function laid out again for lower power from the floorplan on, by the spare
# layout's flow and settings, on the netlist synthesized with the power patch
POWER_DIR ?= $(BUILD_DIR)/power
POWER_NETLIST ?= $(POWER_DIR)/synth/$(DESIGN).v
POWER_LAYOUT = $(POWER_DIR)/layout
POWER_SETTINGS = power/settings.tcl
POWER_LIMITS = signoff/$(DESIGN)_power.limits.toml
POWER_CONFIG = signoff/$(DESIGN)_power.toml
# another netlist of the same function can be laid out in its place, such as ECO 2's
POWER_LAYOUT_NETLIST ?= $(POWER_NETLIST)

# the synthesis folder of that netlist holds its stages and RTL copy, and its sources lie beside it
POWER_SYNTH_DIR = $(patsubst %/,%,$(dir $(POWER_LAYOUT_NETLIST)))
POWER_SOURCE_DIR = $(dir $(POWER_SYNTH_DIR))src
POWER_RTL = $$(python3 eco/design_file.py --rtl-in $(POWER_SYNTH_DIR)/rtl $(POWER_SOURCE_DIR)/design.json $(POWER_SOURCE_DIR))

# the chip takes release 1.6 in release 1.5's place, so the pins are placed as in 1.5's committed abstract
export POWER_PIN_LEF = views/1.5/$(DESIGN).lef

# The layout's build folder is the netlist's, so its synthesis rule moves aside: the block's own rule would
# otherwise take the netlist's path and synthesize release 1.0's RTL over it.
POWER_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(POWER_DIR) SYNTH_DIR=$(POWER_DIR)/base_synth \
    LAYOUT_NETLIST=$(POWER_LAYOUT_NETLIST) LAYOUT_SETTINGS=$(POWER_SETTINGS) \
    LAYOUT_SETTINGS_READS="$(SPARES_SETTINGS) $(COMPACT_SETTINGS)" LAYOUT_LIMITS=$(POWER_LIMITS) \
    SIGNOFF_CONFIG=$(POWER_CONFIG) EQUIV_STAGES=$(POWER_SYNTH_DIR)/stages EQUIV_RTL="$(POWER_RTL)" \
    POWER_PIN_LEF=$(POWER_PIN_LEF) FLOORPLAN_SCRIPT=power/floorplan.tcl FLOORPLAN_READS="flow/floorplan.tcl $(POWER_PIN_LEF)" \
    CLOCK_TREE_SCRIPT=power/clock_tree.tcl CLOCK_TREE_READS=flow/clock_tree.tcl \
    FINISH_INPUT=power_recovery FINISH_SCRIPT=power/finish.tcl

# the delay chain sized on the routed tree, then power recovery, after the routed hold repair and in the power
# layout's folder only; the recovery leaves the tree and the chain as they are
STAMP_FILES_clock_chain = power/clock_chain.tcl power/routed.tcl
$(LAYOUT_DIR)/clock_chain.odb: $(LAYOUT_DIR)/route_shift_hold.odb $(call stamp,clock_chain)
	$(PNR) -log $(LAYOUT_DIR)/clock_chain.log power/clock_chain.tcl > /dev/null || (tail -20 $(LAYOUT_DIR)/clock_chain.log; exit 1)
	@grep "^delay chain:" $(LAYOUT_DIR)/clock_chain.log

STAMP_FILES_power_recovery = power/power_recovery.tcl power/routed.tcl $(FLOW_STEP_DIR)/power_recovery.tcl \
    $(FLOW_STEP_DIR)/power_recovery_setup.tcl $(FLOW_STEP_DIR)/routed_hold.tcl
$(LAYOUT_DIR)/power_recovery.odb: $(LAYOUT_DIR)/clock_chain.odb $(call stamp,power_recovery)
	$(PNR) -log $(LAYOUT_DIR)/power_recovery.log power/power_recovery.tcl > /dev/null || (tail -20 $(LAYOUT_DIR)/power_recovery.log; exit 1)
	@grep "^power recovery:" $(LAYOUT_DIR)/power_recovery.log

POWER_STAGES = floorplan global-place place clock-tree route gds ci-flow floorplan-check equivalence early views
.PHONY: $(addprefix power-,$(POWER_STAGES)) power-ci power-signoff power-check-own power-views-commit power-pictures

# each stage of the flow in the power layout's folder; the netlist is built first only where it is the
# power netlist, so that a stand-in never rebuilds another release's synthesis
$(addprefix power-,$(POWER_STAGES)): $(filter $(POWER_NETLIST),$(POWER_LAYOUT_NETLIST))
	$(POWER_MAKE) $(patsubst power-%,%,$@)

# every landing: the power layout's locked limits and design file, then the flow through global placement with
# its checks, the equivalence of that netlist with the patched RTL, and the early sign-off
power-ci: $(filter $(POWER_NETLIST),$(POWER_LAYOUT_NETLIST))
	$(SIGNOFF) run $(POWER_CONFIG) --only lock,design --out $(POWER_DIR)/signoff/lock
	$(POWER_MAKE) ci-flow equivalence early

power-signoff: power-views
	$(SIGNOFF) run $(POWER_CONFIG) -j $(SIGNOFF_JOBS) --out $(POWER_DIR)/signoff/full

# the committed abstract and timing models of release 1.6
POWER_VIEWS_COMMITTED = views/1.6
power-views-commit: power-views
	@mkdir -p $(POWER_VIEWS_COMMITTED)
	cp $(POWER_DIR)/views/$(DESIGN).lef $(foreach corner,SS TT FF,$(POWER_DIR)/views/$(DESIGN)_$(corner).lib) \
	    $(POWER_VIEWS_COMMITTED)/

# the project's own checks of the power layout, with its settings and limits: the layout checks, the spare
# check (every spare in place and unused), the committed spare table of release 1.4 against the one that
# the flow wrote, since the grid is unchanged, and the committed timing models against 1.5's
POWER_CHECK_MAKE = $(MAKE) --no-print-directory -f checks/checks.mk BUILD_DIR=$(POWER_DIR) \
    CHECK_DESIGN=$(POWER_DIR)/design.json CHECK_NETLIST=$(POWER_LAYOUT_NETLIST) LAYOUT_SETTINGS=$(POWER_SETTINGS) \
    CHECK_LIMITS=$(POWER_LIMITS)
power-check-own: $(filter $(POWER_NETLIST),$(POWER_LAYOUT_NETLIST))
	@failed=""; for target in check-layout check-spares; do $(POWER_CHECK_MAKE) $$target || failed="$$failed $$target"; done; \
	cmp $(SPARES_TABLE) $(POWER_LAYOUT)/spare_cells.csv || failed="$$failed spares-table"; \
	$(MAKE) --no-print-directory power-models || failed="$$failed models"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; echo FAIL; exit 1; fi; echo PASS

# expected failures on the power layout: the spare check on a copy with a floating spare input, a missing
# cluster and a spare flop out of its chain, and the model comparison with a damaged model
.PHONY: power-check-bad
power-check-bad:
	$(POWER_CHECK_MAKE) check-spares-bad-cells
	$(MAKE) --no-print-directory power-models-bad

# the routed layout with the spare clusters highlighted, for the README
POWER_PICTURE = doc/images/power.png
power-pictures: power-gds
	$(MAKE) --no-print-directory $(POWER_PICTURE)

$(POWER_PICTURE): $(POWER_LAYOUT)/final.odb spares/pictures.tcl
	@mkdir -p $(POWER_DIR)/pictures
	@rm -f $@
	LAYOUT_SETTINGS=$(POWER_SETTINGS) PICTURE_DEF=$(POWER_LAYOUT)/final.def PICTURE_SMALL=$@ \
	    PICTURE_LARGE=$(POWER_DIR)/pictures/power.png $(DRAW) spares/pictures.tcl > $(POWER_DIR)/pictures/power.log 2>&1 \
	    || (tail -20 $(POWER_DIR)/pictures/power.log; exit 1)
	@test -s $@ || (tail -20 $(POWER_DIR)/pictures/power.log; exit 1)

# The committed timing models of 1.6 against 1.5's at each corner. The layout is new, so values move: the chip's
# view is held to 1.5's pins and arcs, and every value that moved by more than MODEL_TOLERANCE_PS is listed in
# views/1.6/model_moves_CORNER.txt (written by this rule) and summarized in the integration notes.
POWER_MODEL_CHECKS = $(POWER_DIR)/checks/models
.PHONY: power-models power-models-bad
power-models:
	@mkdir -p $(POWER_MODEL_CHECKS)
	@failed=""; for corner in SS TT FF; do \
	    $(COMPARE_MODELS) --show 20 views/1.5/$(DESIGN)_$$corner.lib $(POWER_VIEWS_COMMITTED)/$(DESIGN)_$$corner.lib \
	        > $(POWER_MODEL_CHECKS)/$$corner.txt 2>&1; \
	    grep -q "^tolerance " $(POWER_MODEL_CHECKS)/$$corner.txt || failed="$$failed $$corner"; \
	    ! grep -q " only in the \(old\|new\) model$$" $(POWER_MODEL_CHECKS)/$$corner.txt || failed="$$failed $$corner-arcs"; \
	    { echo "# written by make power-models: values of views/1.6/$(DESIGN)_$$corner.lib that moved by more than" \
	        "$(MODEL_TOLERANCE_PS) ps against views/1.5"; grep "^arc .* moved " $(POWER_MODEL_CHECKS)/$$corner.txt; } \
	        > $(POWER_VIEWS_COMMITTED)/model_moves_$$corner.txt; \
	    echo "$$corner: $$(sed -n 1,3p $(POWER_MODEL_CHECKS)/$$corner.txt | tail -1), $$(grep -c '^arc .* moved ' $(POWER_MODEL_CHECKS)/$$corner.txt) values moved over $(MODEL_TOLERANCE_PS) ps"; \
	done; if [ -n "$$failed" ]; then echo "failed:$$failed"; echo FAIL; exit 1; fi; echo PASS

# expected failure: the SS model of 1.6 with the timing group of cfg_ack removed lacks one of 1.5's arcs
power-models-bad:
	@mkdir -p $(POWER_MODEL_CHECKS)
	python3 tests/cases/damage_model.py $(POWER_VIEWS_COMMITTED)/$(DESIGN)_SS.lib $(POWER_MODEL_CHECKS)/damaged_SS.lib \
	    "fit_data[68]" cfg_ack
	$(COMPARE_MODELS) views/1.5/$(DESIGN)_SS.lib $(POWER_MODEL_CHECKS)/damaged_SS.lib > $(POWER_MODEL_CHECKS)/damaged.txt; \
	    test $$? -eq 1
	grep -qx "arc cfg_ack from cfg_clk rising_edge only in the old model" $(POWER_MODEL_CHECKS)/damaged.txt
	@echo "the model comparison found the missing arc of a damaged model, as expected"
