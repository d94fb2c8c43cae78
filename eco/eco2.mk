# ECO 2 on the routed layout of release 1.4: the copy of the sources with ECO 1 and ECO 2 applied, its
# synthesis (the netlist that equivalence compares with), and the metal-only stages on the spare layout
ECO2_DIR = $(BUILD_DIR)/eco2
ECO2_SOURCES = $(ECO2_DIR)/src
ECO2_LAYOUT = $(ECO2_DIR)/layout
ECO2_PATCH = eco/eco2.patch
ECO2_NETLIST = $(ECO2_DIR)/synth/$(DESIGN).v

STAMP_FILES_eco2_sources = $(ECO_PATCH) $(ECO2_PATCH) eco/design_file.py design.json $(RTL_FILES) \
    $(wildcard model/*.py tb/*.sv) $(ECO_TEST_GENERATOR)

.PHONY: eco2-sources eco2-synth eco2-function
eco2-sources: $(ECO2_DIR)/design.json
eco2-synth: $(ECO2_NETLIST)

# both patches are applied in turn to a copy of the files that they change
$(ECO2_DIR)/design.json: $(call stamp,eco2_sources)
	@rm -rf $(ECO2_SOURCES)
	@mkdir -p $(ECO2_SOURCES)/tests/cases
	cp -r rtl model tb design.json $(ECO2_SOURCES)/
	cp $(ECO_TEST_GENERATOR) $(ECO2_SOURCES)/tests/cases/
	patch -p1 -s -d $(ECO2_SOURCES) < $(ECO_PATCH)
	patch -p1 -s -d $(ECO2_SOURCES) < $(ECO2_PATCH)
	python3 eco/design_file.py $(ECO2_SOURCES)/design.json $(ECO2_SOURCES) > $@.new
	mv $@.new $@

# the copy's RTL, synthesized with the script and settings of release 1.0
STAMP_FILES_eco2_rtl = $(sort $(wildcard $(ECO2_SOURCES)/rtl/*.sv))
$(call stamp,eco2_rtl): $(ECO2_DIR)/design.json
$(ECO2_NETLIST): $(call stamp,eco2_rtl) $(call stamp,synthesis)
	@rm -rf $(ECO2_DIR)/synth
	@mkdir -p $(ECO2_DIR)/synth/rtl
	cp $$(python3 eco/design_file.py --rtl $(ECO2_SOURCES)/design.json $(ECO2_SOURCES)) $(ECO2_DIR)/synth/rtl/
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO2_DIR)/synth $(THREADS) constraints/func.sdc \
	    $$(python3 eco/design_file.py --rtl-in $(ECO2_DIR)/synth/rtl $(ECO2_SOURCES)/design.json $(ECO2_SOURCES)) \
	    > $(ECO2_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO2_DIR)/synth/synth.log; exit 1)
	@cat $(ECO2_DIR)/synth/cells.rpt

# sign-off of the patched copy's RTL and bench
eco2-function: $(ECO2_DIR)/design.json
	$(SIGNOFF) run signoff/$(DESIGN)_eco2.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(ECO2_DIR)/signoff/function

# stages on the routed database of release 1.4, each from the database of the one before
SPARES_FINAL = $(BUILD_DIR)/spares/layout/final.odb
ECO2_ENV = ECO2_START=$(SPARES_FINAL) ECO2_LAYOUT=$(ECO2_LAYOUT)
ECO2_USED = eco/eco2_spares.csv
STAMP_FILES_eco2_edit = flow/setup.tcl flow/settings.tcl eco/eco2_edit.tcl
STAMP_FILES_eco2_route = eco/eco2_route.tcl eco/eco2_route_database.tcl $(FLOW_STEP_DIR)/eco2_route_steps.tcl eco/eco2_wires.py
STAMP_FILES_eco2_finish = eco/eco2_finish.tcl

.PHONY: eco2 eco2-edit eco2-route eco2-gds eco2-views eco2-signoff eco2-check-own eco2-table
eco2-edit: $(ECO2_LAYOUT)/edit.odb
eco2-route: $(ECO2_LAYOUT)/route.odb
eco2-gds: $(ECO2_LAYOUT)/final.gds
eco2: eco2-gds

# 1.4's routed database, built by its own stages where it is missing
$(SPARES_FINAL):
	$(MAKE) --no-print-directory spares-route

$(ECO2_LAYOUT)/edit.odb: $(SPARES_FINAL) $(call stamp,eco2_edit)
	@mkdir -p $(ECO2_LAYOUT)
	$(ECO2_ENV) $(PNR) -log $(ECO2_LAYOUT)/edit.log eco/eco2_edit.tcl > /dev/null || (tail -20 $(ECO2_LAYOUT)/edit.log; exit 1)
	@grep "^eco2 edit:" $(ECO2_LAYOUT)/edit.log

# the touched nets routed in a session of their own, with every other net held, then the result read back
# into a database and checked
$(ECO2_LAYOUT)/route.odb: $(ECO2_LAYOUT)/edit.odb $(call stamp,eco2_route)
	$(ECO2_ENV) $(PNR) -log $(ECO2_LAYOUT)/route.log eco/eco2_route.tcl > /dev/null || (tail -20 $(ECO2_LAYOUT)/route.log; exit 1)
	$(ECO2_ENV) $(PNR) -log $(ECO2_LAYOUT)/route_database.log eco/eco2_route_database.tcl > /dev/null \
	    || (tail -20 $(ECO2_LAYOUT)/route_database.log; exit 1)
	@grep -h "^eco route:" $(ECO2_LAYOUT)/route.log $(ECO2_LAYOUT)/route_database.log

# the scan chains and the spare table are 1.4's: no cell moved, and the used spare flops keep their chains
$(ECO2_LAYOUT)/final.odb: $(ECO2_LAYOUT)/route.odb $(call stamp,eco2_finish)
	cp $(BUILD_DIR)/spares/layout/scan_chains.txt $(BUILD_DIR)/spares/layout/spare_cells.csv $(ECO2_LAYOUT)/
	$(ECO2_ENV) $(PNR) -log $(ECO2_LAYOUT)/finish.log eco/eco2_finish.tcl > /dev/null || (tail -20 $(ECO2_LAYOUT)/finish.log; exit 1)
	@head -3 $(ECO2_LAYOUT)/final.rpt

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.odb $(call stamp,gds_merge)
	python3 flow/gds_merge.py $(ECO2_LAYOUT)/final.def $@

eco2-views: $(ECO2_LAYOUT)/final.gds
	$(MAKE) --no-print-directory -f flow/views.mk BUILD_DIR=$(ECO2_DIR) views

# the layout starts from 1.4's database, so the patched design file and its synthesis, which sign-off reads,
# are built here
eco2-signoff: eco2-views $(ECO2_NETLIST)
	$(SIGNOFF) run signoff/$(DESIGN)_eco2.toml -j $(SIGNOFF_JOBS) --out $(ECO2_DIR)/signoff/full

# the committed table of the spares that the change uses, as the edit writes it
eco2-table: eco2-edit
	cp $(ECO2_LAYOUT)/used_spares.csv $(ECO2_USED)

# the project's own checks of the ECO's layout, with the spare layout's settings and the ECO's limits: the
# layout checks, the spare check with the table of used spares, that table against the one that the edit
# wrote, the route's own record of the wires from V5 up and of the clock nets it rerouted, and the committed
# timing models against 1.4's
ECO2_CHECK_MAKE = $(MAKE) --no-print-directory -f checks/checks.mk BUILD_DIR=$(ECO2_DIR) \
    CHECK_DESIGN=$(ECO2_DIR)/design.json CHECK_NETLIST=$(ECO2_NETLIST) LAYOUT_SETTINGS=$(SPARES_SETTINGS) \
    CHECK_LIMITS=signoff/$(DESIGN)_eco2.limits.toml SPARES_USED=$(ECO2_USED)
ECO2_CLOCK_NETS = python3 eco/clock_nets.py $(BUILD_DIR)/spares/layout/final.def
eco2-check-own: $(ECO2_NETLIST)
	@failed=""; for target in check-layout check-spares; do $(ECO2_CHECK_MAKE) $$target || failed="$$failed $$target"; done; \
	cmp $(ECO2_USED) $(ECO2_LAYOUT)/used_spares.csv || failed="$$failed used-spares-table"; \
	$(ECO2_CLOCK_NETS) $(ECO2_LAYOUT)/final.def --rerouted $(ECO2_LAYOUT)/rerouted_nets.txt || failed="$$failed clock-nets"; \
	$(MAKE) --no-print-directory eco2-models || failed="$$failed models"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; echo FAIL; exit 1; fi; echo PASS

# expected failures on the ECO's layout: the spare check without the table of used spares, the clock net
# listing with one clock wire moved, and the model comparison with a damaged model
.PHONY: eco2-check-bad
ECO2_BAD = $(ECO2_DIR)/checks/bad
eco2-check-bad:
	@mkdir -p $(ECO2_BAD)
	$(ECO2_CHECK_MAKE) SPARES_USED= check-spares > $(ECO2_BAD)/spare_check.txt 2>&1; test $$? -ne 0
	grep -q "^spare_17_nor0 A is on net .*, not on the tie net spare_17_low" $(ECO2_BAD)/spare_check.txt
	grep -qx FAIL $(ECO2_BAD)/spare_check.txt
	python3 tests/cases/damage_clock_wire.py $(ECO2_LAYOUT)/final.def $(ECO2_BAD)/clock_wire.def clknet_leaf_315_clk
	$(ECO2_CLOCK_NETS) $(ECO2_BAD)/clock_wire.def --rerouted $(ECO2_LAYOUT)/rerouted_nets.txt \
	    > $(ECO2_BAD)/clock_nets.txt; test $$? -eq 1
	grep -qx "clock nets whose wiring differs: 1: clknet_leaf_315_clk" $(ECO2_BAD)/clock_nets.txt
	$(MAKE) --no-print-directory eco2-models-bad
	@echo "the spare check failed without the table of used spares, the clock net listing on a moved clock wire, and the model comparison on a damaged model, as expected"

# picture of the change's area: the used spares and the new nets' wires
.PHONY: eco2-picture
eco2-picture: doc/images/eco2.png
doc/images/eco2.png: $(ECO2_LAYOUT)/final.odb eco/eco2_picture.tcl $(ECO2_USED)
	@mkdir -p $(ECO2_DIR)/pictures
	@rm -f $@
	PICTURE_DEF=$(ECO2_LAYOUT)/final.def PICTURE_USED=$(ECO2_USED) PICTURE_SMALL=$@ $(DRAW) eco/eco2_picture.tcl \
	    > $(ECO2_DIR)/pictures/eco2.log 2>&1 || (tail -20 $(ECO2_DIR)/pictures/eco2.log; exit 1)
	@test -s $@ || (tail -20 $(ECO2_DIR)/pictures/eco2.log; exit 1)

# the committed abstract and timing models of release 1.5
ECO2_VIEWS_COMMITTED = views/1.5
.PHONY: eco2-views-commit
eco2-views-commit: eco2-views
	@mkdir -p $(ECO2_VIEWS_COMMITTED)
	cp $(ECO2_DIR)/views/$(DESIGN).lef $(foreach corner,SS TT FF,$(ECO2_DIR)/views/$(DESIGN)_$(corner).lib) \
	    $(ECO2_VIEWS_COMMITTED)/

# the committed timing models of 1.5 against 1.4's, value by value at each corner: a metal-only release keeps
# every pin and arc of the release that it replaces and moves no table value by more than MODEL_TOLERANCE_PS,
# so that a top level timed with 1.4's models sees 1.5's within that figure
MODEL_TOLERANCE_PS = 5
ECO2_MODEL_CHECKS = $(ECO2_DIR)/checks/models
COMPARE_MODELS = python3 eco/compare_models.py --tolerance $(MODEL_TOLERANCE_PS)
.PHONY: eco2-models eco2-models-bad
eco2-models:
	@mkdir -p $(ECO2_MODEL_CHECKS)
	@failed=""; for corner in SS TT FF; do \
	    $(COMPARE_MODELS) views/1.4/$(DESIGN)_$$corner.lib $(ECO2_VIEWS_COMMITTED)/$(DESIGN)_$$corner.lib \
	        > $(ECO2_MODEL_CHECKS)/$$corner.txt 2>&1 || failed="$$failed $$corner"; \
	    echo "$$corner: $$(grep -m1 '^tables compared' $(ECO2_MODEL_CHECKS)/$$corner.txt), largest move" \
	        "$$(sed -n '/^arcs that moved most/{n;p;q}' $(ECO2_MODEL_CHECKS)/$$corner.txt | sed 's/^ *//'), $$(tail -1 $(ECO2_MODEL_CHECKS)/$$corner.txt)"; \
	done; if [ -n "$$failed" ]; then echo "failed:$$failed"; echo FAIL; exit 1; fi; echo PASS

# expected failure: the SS model with one output arc 10 ps later and one timing group removed
eco2-models-bad:
	@mkdir -p $(ECO2_MODEL_CHECKS)
	python3 tests/cases/damage_model.py $(ECO2_VIEWS_COMMITTED)/$(DESIGN)_SS.lib $(ECO2_MODEL_CHECKS)/damaged_SS.lib \
	    "fit_data[68]" cfg_ack
	$(COMPARE_MODELS) views/1.4/$(DESIGN)_SS.lib $(ECO2_MODEL_CHECKS)/damaged_SS.lib > $(ECO2_MODEL_CHECKS)/damaged.txt; \
	    test $$? -eq 1
	grep -qx "arc cfg_ack from cfg_clk rising_edge only in the old model" $(ECO2_MODEL_CHECKS)/damaged.txt
	grep -qx "arc fit_data\[68\] from clk rising_edge sdf_cond 1'b1 cell_rise moved +12.10 ps" $(ECO2_MODEL_CHECKS)/damaged.txt
	grep -qx FAIL $(ECO2_MODEL_CHECKS)/damaged.txt
	@echo "the model comparison failed on a later arc and a missing one, as expected"
