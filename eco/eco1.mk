# ECO 1 on the routed layout of release 1.0: the patched copy of the sources, its synthesis, the cones
# that the edit copies into the layout, the edit, route, repair and finish stages, the GDS and the views
ECO_DIR = $(BUILD_DIR)/eco1
ECO_SOURCES = $(ECO_DIR)/src
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_PATCH = eco/eco1.patch
ECO_NETLIST = $(ECO_DIR)/synth/$(DESIGN).v
ECO_TEST_GENERATOR = tests/cases/generate.py

STAMP_FILES_eco_sources = $(ECO_PATCH) eco/design_file.py design.json $(RTL_FILES) $(wildcard model/*.py tb/*.sv) \
    $(ECO_TEST_GENERATOR)
STAMP_FILES_eco_cones = eco/cones.py
STAMP_FILES_eco_edit = $(FLOW_COMMON) eco/eco1_edit.tcl
STAMP_FILES_eco_route = eco/eco1_route.tcl
STAMP_FILES_eco_repair = eco/eco1_repair.tcl $(FLOW_STEP_DIR)/eco_routed_repair.tcl constraints/shift.sdc
STAMP_FILES_eco_finish = eco/eco1_finish.tcl

.PHONY: eco-sources eco-synth eco-edit eco-route eco-gds eco-views eco-function eco-signoff eco-check-own eco-picture
eco-sources: $(ECO_DIR)/design.json
eco-synth: $(ECO_NETLIST)
eco-edit: $(ECO_LAYOUT)/edit.odb
eco-route: $(ECO_LAYOUT)/final.odb
eco-gds: $(ECO_LAYOUT)/final.gds

# the patch is applied to a copy of the files that it changes, and the copy's design file names the
# copy's sources, bench and model from the project's root
$(ECO_DIR)/design.json: $(call stamp,eco_sources)
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)/tests/cases
	cp -r rtl model tb design.json $(ECO_SOURCES)/
	cp $(ECO_TEST_GENERATOR) $(ECO_SOURCES)/tests/cases/
	patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH)
	python3 eco/design_file.py $(ECO_SOURCES)/design.json $(ECO_SOURCES) > $@.new
	mv $@.new $@

# the copy's RTL, synthesized with the script and settings of release 1.0; a change of the bench or model
# alone leaves the netlist as it is
STAMP_FILES_eco_rtl = $(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv))
$(call stamp,eco_rtl): $(ECO_DIR)/design.json
$(ECO_NETLIST): $(call stamp,eco_rtl) $(call stamp,synthesis)
	@rm -rf $(ECO_DIR)/synth
	@mkdir -p $(ECO_DIR)/synth/rtl
	cp $$(python3 eco/design_file.py --rtl $(ECO_SOURCES)/design.json $(ECO_SOURCES)) $(ECO_DIR)/synth/rtl/
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO_DIR)/synth $(THREADS) constraints/func.sdc \
	    $$(python3 eco/design_file.py --rtl-in $(ECO_DIR)/synth/rtl $(ECO_SOURCES)/design.json $(ECO_SOURCES)) \
	    > $(ECO_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)
	@cat $(ECO_DIR)/synth/cells.rpt

$(ECO_DIR)/cones.tcl: $(ECO_NETLIST) $(LAYOUT_DIR)/final.odb $(call stamp,eco_cones)
	python3 eco/cones.py --new $(ECO_NETLIST) --layout $(LAYOUT_DIR)/final.v --start $(NETLIST) \
	    $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) \
	    --macro fakeram_256x128 --tcl $@ --report $(ECO_DIR)/cones.rpt

# stages on the routed database of release 1.0, each from the database of the one before
$(ECO_LAYOUT)/edit.odb: $(ECO_DIR)/cones.tcl $(call stamp,eco_edit)
	@mkdir -p $(ECO_LAYOUT)
	$(PNR) -log $(ECO_LAYOUT)/edit.log eco/eco1_edit.tcl > /dev/null || (tail -20 $(ECO_LAYOUT)/edit.log; exit 1)
	@grep "^eco edit:" $(ECO_LAYOUT)/edit.log

$(ECO_LAYOUT)/route.odb: $(ECO_LAYOUT)/edit.odb $(call stamp,eco_route)
	$(PNR) -log $(ECO_LAYOUT)/route.log eco/eco1_route.tcl > /dev/null || (tail -20 $(ECO_LAYOUT)/route.log; exit 1)
	@grep "^eco route:" $(ECO_LAYOUT)/route.log

$(ECO_LAYOUT)/repair_func.odb: $(ECO_LAYOUT)/route.odb $(call stamp,eco_repair)
$(ECO_LAYOUT)/repair_shift.odb: $(ECO_LAYOUT)/repair_func.odb $(call stamp,eco_repair)
$(ECO_LAYOUT)/repair_func.odb $(ECO_LAYOUT)/repair_shift.odb:
	REPAIR_MODE=$(patsubst repair_%.odb,%,$(notdir $@)) $(PNR) -log $(basename $@).log eco/eco1_repair.tcl > /dev/null \
	    || (tail -20 $(basename $@).log; exit 1)
	@cat $(basename $@).rpt

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/repair_shift.odb $(call stamp,eco_finish)
	$(PNR) -log $(ECO_LAYOUT)/finish.log eco/eco1_finish.tcl > /dev/null || (tail -20 $(ECO_LAYOUT)/finish.log; exit 1)
	@head -3 $(ECO_LAYOUT)/final.rpt

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb $(call stamp,gds_merge)
	python3 flow/gds_merge.py $(ECO_LAYOUT)/final.def $@

eco-views: $(ECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory -f flow/views.mk BUILD_DIR=$(ECO_DIR) views

# sign-off of the patched copy's RTL and bench
eco-function: $(ECO_DIR)/design.json
	$(SIGNOFF) run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(ECO_DIR)/signoff/function

eco-signoff: eco-views
	$(SIGNOFF) run signoff/$(DESIGN)_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO_DIR)/signoff/full

# the project's own checks of the ECO's layout
eco-check-own:
	$(MAKE) --no-print-directory -f checks/checks.mk BUILD_DIR=$(ECO_DIR) CHECK_DESIGN=$(ECO_DIR)/design.json check-layout

# picture of the edit's area, with the new cells highlighted
eco-picture: doc/images/eco1.png
doc/images/eco1.png: $(ECO_LAYOUT)/final.odb eco/eco1_picture.tcl
	@rm -f $@
	PICTURE_DEF=$(ECO_LAYOUT)/final.def PICTURE_SMALL=$@ $(DRAW) eco/eco1_picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/picture.log; exit 1)
	@test -s $@ || (tail -20 $(ECO_DIR)/picture.log; exit 1)

# the committed abstract and timing models of release 1.1, refreshed from the views of the ECO's layout
ECO_VIEWS_COMMITTED = views/1.1
.PHONY: eco-views-commit
eco-views-commit: eco-views
	@mkdir -p $(ECO_VIEWS_COMMITTED)
	cp $(ECO_DIR)/views/$(DESIGN).lef $(foreach corner,SS TT FF,$(ECO_DIR)/views/$(DESIGN)_$(corner).lib) $(ECO_VIEWS_COMMITTED)/
