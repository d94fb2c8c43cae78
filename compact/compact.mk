# the compact derivative (release 1.3): release 1.1's netlist laid out anew by the block's flow on an outline of
# 65% starting utilization, in a build folder of its own
COMPACT_DIR = $(BUILD_DIR)/compact
COMPACT_LAYOUT = $(COMPACT_DIR)/layout
COMPACT_SETTINGS = compact/settings.tcl
COMPACT_LIMITS = signoff/$(DESIGN)_compact.limits.toml
COMPACT_CONFIG = signoff/$(DESIGN)_compact.toml
# the RTL copy that synthesized release 1.1's netlist, as the equivalence check reads it
COMPACT_RTL = $$(python3 eco/design_file.py --rtl-in $(ECO_DIR)/synth/rtl $(ECO_SOURCES)/design.json $(ECO_SOURCES))
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(COMPACT_DIR) LAYOUT_NETLIST=$(ECO_NETLIST) \
    LAYOUT_SETTINGS=$(COMPACT_SETTINGS) LAYOUT_LIMITS=$(COMPACT_LIMITS) SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
    EQUIV_STAGES=$(ECO_DIR)/synth/stages EQUIV_RTL="$(COMPACT_RTL)"

COMPACT_STAGES = floorplan power-grid scan global-place place clock-tree route gds ci-flow floorplan-check equivalence early views
.PHONY: $(addprefix compact-,$(COMPACT_STAGES)) compact-ci compact-signoff compact-check-own compact-views-commit

# each stage of the flow in the derivative's folder, from release 1.1's netlist
$(addprefix compact-,$(COMPACT_STAGES)): $(ECO_NETLIST)
	$(COMPACT_MAKE) $(patsubst compact-%,%,$@)

# every landing: the derivative's locked limits and design file (a run of the lock alone judges nothing where
# no lock folder lies beside the checkout, and fails), then the flow through global placement with its own
# checks, the equivalence of that placement's netlist with the RTL of release 1.1, and the early sign-off
compact-ci: $(ECO_NETLIST)
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design --out $(COMPACT_DIR)/signoff/lock
	$(COMPACT_MAKE) ci-flow equivalence early

compact-signoff: compact-views
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --out $(COMPACT_DIR)/signoff/full

# the project's own checks of the derivative's layout, with its outline's settings and limits
compact-check-own: $(ECO_NETLIST)
	$(MAKE) --no-print-directory -f checks/checks.mk BUILD_DIR=$(COMPACT_DIR) CHECK_DESIGN=$(ECO_DIR)/design.json \
	    CHECK_NETLIST=$(ECO_NETLIST) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) CHECK_LIMITS=$(COMPACT_LIMITS) check-layout

# the committed abstract and timing models of release 1.3
COMPACT_VIEWS_COMMITTED = views/1.3
compact-views-commit: compact-views
	@mkdir -p $(COMPACT_VIEWS_COMMITTED)
	cp $(COMPACT_DIR)/views/$(DESIGN).lef $(foreach corner,SS TT FF,$(COMPACT_DIR)/views/$(DESIGN)_$(corner).lib) \
	    $(COMPACT_VIEWS_COMMITTED)/

# pictures: the placement's density and the congestion of a global route of it, which decided the placement
# settings, and the routed layout for the README
COMPACT_PICTURES = doc/images/compact_density.png doc/images/compact_congestion.png doc/images/compact.png
.PHONY: compact-pictures
compact-pictures: compact-gds
	$(MAKE) --no-print-directory $(COMPACT_PICTURES)

doc/images/compact_density.png: doc/images/compact_congestion.png
doc/images/compact_congestion.png: $(COMPACT_LAYOUT)/place.odb compact/pictures.tcl
	@mkdir -p $(COMPACT_DIR)/pictures
	@rm -f doc/images/compact_density.png $@
	LAYOUT_SETTINGS=$(COMPACT_SETTINGS) PICTURE_DEF=$(COMPACT_LAYOUT)/place.def PICTURE_DENSITY=doc/images/compact_density.png \
	    PICTURE_CONGESTION=$@ $(DRAW) compact/pictures.tcl > $(COMPACT_DIR)/pictures/placement.log 2>&1 \
	    || (tail -20 $(COMPACT_DIR)/pictures/placement.log; exit 1)
	@grep "^global route overflow" $(COMPACT_DIR)/pictures/placement.log
	@test -s $@ && test -s doc/images/compact_density.png || (tail -20 $(COMPACT_DIR)/pictures/placement.log; exit 1)

doc/images/compact.png: $(COMPACT_LAYOUT)/final.odb flow/pictures.tcl
	@mkdir -p $(COMPACT_DIR)/pictures
	@rm -f $@
	LAYOUT_SETTINGS=$(COMPACT_SETTINGS) PICTURE_STAGE=routed PICTURE_DEF=$(COMPACT_LAYOUT)/final.def PICTURE_SMALL=$@ \
	    PICTURE_LARGE=$(COMPACT_DIR)/pictures/routed.png $(DRAW) flow/pictures.tcl > $(COMPACT_DIR)/pictures/routed.log 2>&1 \
	    || (tail -20 $(COMPACT_DIR)/pictures/routed.log; exit 1)
	@test -s $@ || (tail -20 $(COMPACT_DIR)/pictures/routed.log; exit 1)
