# the hand-off views of the layout in $(BUILD_DIR)/layout; the Makefile includes this file, and an ECO's
# layout gets its views from it on its own, with BUILD_DIR set to the ECO's build folder
ifeq ($(origin PNR),undefined)
include tools/tools.mk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_DIR ?= build
DESIGN = cuckoo_reg
LAYOUT_DIR = $(BUILD_DIR)/layout
STAMP_DIR = $(BUILD_DIR)/stamps
stamp = $(STAMP_DIR)/$(1).sha
include flow/stamps.mk
endif

# hand-off views: layout, abstract, timing at each corner, netlist, parasitics, the constraints of each mode and the scan chains
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEWS_WORK = $(BUILD_DIR)/views_work
VIEW_COPIES = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v)
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_CONSTRAINTS = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN).$(mode).sdc)
VIEW_SEQ_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(foreach vt,LVT SLVT,$(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
# the router's own extraction gives 8% more wire capacitance than sign-off's and 5 ps less setup slack at SS,
# so the parasitics of the views come from OpenROAD's extractor with the rules that sign-off uses
VIEW_EXTRACT = openroad -no_splash -no_init -threads 1 -exit
VIEW_STA = sta -no_splash -threads $(THREADS) -exit
STAMP_FILES_abstract = flow/settings.tcl flow/abstract.tcl
STAMP_FILES_timing_model = flow/settings.tcl flow/views.tcl constraints/func.sdc
STAMP_FILES_view_parasitics = flow/settings.tcl flow/views_parasitics.tcl
STAMP_FILES_view_constraints = flow/settings.tcl flow/views_constraints.tcl
# both read constraints/func.sdc, whose core clock period CORE_PERIOD_PS can set, so a build folder's models
# and constraints are made again when its period changes
VIEW_PERIOD = $(if $(CORE_PERIOD_PS),core clock period $(CORE_PERIOD_PS) ps)
STAMP_VALUES_timing_model = $(VIEW_PERIOD)
STAMP_VALUES_view_constraints = $(VIEW_PERIOD)

.PHONY: views-commit
# the platform has one set of extraction rules, so the SPEF of each RC corner is the same extraction
VIEW_RC_CORNERS = max_rc min_rc typical
VIEW_CORNER_PARASITICS = $(foreach rc,$(VIEW_RC_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(rc).spef)
views: $(VIEW_COPIES) $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_MODELS) $(VIEWS_DIR)/$(DESIGN).spef $(VIEW_CORNER_PARASITICS) \
    $(VIEW_CONSTRAINTS) $(VIEWS_DIR)/$(DESIGN).scan

$(VIEWS_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/final.gds
$(VIEWS_DIR)/$(DESIGN).v: $(LAYOUT_DIR)/final.odb
$(VIEW_COPIES):
	@mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/final$(suffix $@) $@

$(VIEWS_DIR)/$(DESIGN).spef: $(LAYOUT_DIR)/final.odb $(call stamp,view_parasitics)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEW_EXTRACT) flow/views_parasitics.tcl > $(VIEWS_WORK)/parasitics.log 2>&1 || (tail -20 $(VIEWS_WORK)/parasitics.log; exit 1)

$(VIEW_CORNER_PARASITICS): $(VIEWS_DIR)/$(DESIGN).spef
	cp $< $@

# OpenSTA passes no clock edge through an ICG cell whose test enable is held at 1 while its clock arcs carry a
# when condition, which leaves the registers behind the clock gates unclocked in shift mode. Sign-off drops the
# condition from those arcs, and so do these run-time copies.
$(VIEWS_WORK)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && previous ~ /timing_type : combinational/ { sub(/when.*/, "") } \
	    { print; previous = $$0 }' $< > $@

$(VIEWS_DIR)/$(DESIGN).%.sdc: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef constraints/%.sdc $(VIEW_SEQ_LIBERTY) \
    $(call stamp,view_constraints)
	VIEW_MODE=$* $(VIEW_STA) flow/views_constraints.tcl > $(VIEWS_WORK)/constraints_$*.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/constraints_$*.log; exit 1)

$(VIEWS_DIR)/$(DESIGN).lef: $(LAYOUT_DIR)/final.odb $(call stamp,abstract)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(PNR) -log $(VIEWS_WORK)/abstract.log flow/abstract.tcl > /dev/null || (tail -20 $(VIEWS_WORK)/abstract.log; exit 1)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).spef $(call stamp,timing_model)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW_CORNER=$* $(PNR) -log $(VIEWS_WORK)/timing_model_$*.log flow/views.tcl > /dev/null || (tail -20 $(VIEWS_WORK)/timing_model_$*.log; exit 1)

$(VIEWS_DIR)/$(DESIGN).scan: $(VIEWS_DIR)/$(DESIGN).v $(LAYOUT_DIR)/scan_chains.txt flow/views_scan.py
	python3 flow/views_scan.py $(VIEWS_DIR)/$(DESIGN).v --layout-chains $(LAYOUT_DIR)/scan_chains.txt -o $@

# the committed abstract and timing models, refreshed from the views of the final layout
views-commit: $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_MODELS)
	@mkdir -p views
	cp $^ views/
