# release 1.4: the compact derivative laid out again with clusters of spare cells, in a build folder of its own.
# Its flow up to global placement is the derivative's, so it goes on from the derivative's placement before
# the stitch, and those stages run once for both.
SPARES_DIR = $(BUILD_DIR)/spares
SPARES_LAYOUT = $(SPARES_DIR)/layout
SPARES_SETTINGS = spares/settings.tcl
SPARES_LIMITS = signoff/$(DESIGN)_spares.limits.toml
SPARES_CONFIG = signoff/$(DESIGN)_spares.toml
SPARES_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SPARES_DIR) LAYOUT_NETLIST=$(ECO_NETLIST) \
    LAYOUT_SETTINGS=$(SPARES_SETTINGS) LAYOUT_SETTINGS_READS=$(COMPACT_SETTINGS) \
    PLACEMENT_FROM=$(COMPACT_LAYOUT)/global_place_cells.odb LAYOUT_LIMITS=$(SPARES_LIMITS) \
    SIGNOFF_CONFIG=$(SPARES_CONFIG) EQUIV_STAGES=$(ECO_DIR)/synth/stages EQUIV_RTL="$(COMPACT_RTL)"

SPARES_STAGES = global-place place clock-tree route gds ci-flow floorplan-check equivalence early views
.PHONY: $(addprefix spares-,$(SPARES_STAGES)) spares-ci spares-signoff spares-check-own spares-views-commit spares-table

# each stage of the flow in the spare layout's folder, from the derivative's global placement
$(addprefix spares-,$(SPARES_STAGES)): compact-global-place
	$(SPARES_MAKE) $(patsubst spares-%,%,$@)

# every landing: the spare layout's locked limits and design file, then its spares and stitch with the checks
# of the flow, the equivalence of that netlist with the RTL of release 1.1, and the early sign-off
spares-ci: compact-global-place
	$(SIGNOFF) run $(SPARES_CONFIG) --only lock,design --out $(SPARES_DIR)/signoff/lock
	$(SPARES_MAKE) ci-flow equivalence early

spares-signoff: spares-views
	$(SIGNOFF) run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) --out $(SPARES_DIR)/signoff/full

# the committed table of the spare cells, as flow/spares.tcl writes it
SPARES_TABLE = spares/spare_cells.csv
spares-table: spares-global-place
	cp $(SPARES_LAYOUT)/spare_cells.csv $(SPARES_TABLE)

# the committed abstract and timing models of release 1.4
SPARES_VIEWS_COMMITTED = views/1.4
spares-views-commit: spares-views
	@mkdir -p $(SPARES_VIEWS_COMMITTED)
	cp $(SPARES_DIR)/views/$(DESIGN).lef $(foreach corner,SS TT FF,$(SPARES_DIR)/views/$(DESIGN)_$(corner).lib) \
	    $(SPARES_VIEWS_COMMITTED)/

# the project's own checks of the spare layout, with its outline's settings and limits, the spare check, and
# the committed spare table against the one that the flow wrote
SPARES_CHECK_MAKE = $(MAKE) --no-print-directory -f checks/checks.mk BUILD_DIR=$(SPARES_DIR) \
    CHECK_DESIGN=$(ECO_DIR)/design.json CHECK_NETLIST=$(ECO_NETLIST) LAYOUT_SETTINGS=$(SPARES_SETTINGS) \
    CHECK_LIMITS=$(SPARES_LIMITS)
spares-check-own: $(ECO_NETLIST)
	@failed=""; for target in check-layout check-spares; do $(SPARES_CHECK_MAKE) $$target || failed="$$failed $$target"; done; \
	cmp $(SPARES_TABLE) $(SPARES_LAYOUT)/spare_cells.csv || failed="$$failed spares-table"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; echo FAIL; exit 1; fi; echo PASS

# the routed layout with the spare clusters highlighted, for the README
SPARES_PICTURE = doc/images/spares.png
.PHONY: spares-pictures
spares-pictures: spares-gds
	$(MAKE) --no-print-directory $(SPARES_PICTURE)

$(SPARES_PICTURE): $(SPARES_LAYOUT)/final.odb spares/pictures.tcl
	@mkdir -p $(SPARES_DIR)/pictures
	@rm -f $@
	LAYOUT_SETTINGS=$(SPARES_SETTINGS) PICTURE_DEF=$(SPARES_LAYOUT)/final.def PICTURE_SMALL=$@ \
	    PICTURE_LARGE=$(SPARES_DIR)/pictures/spares.png $(DRAW) spares/pictures.tcl > $(SPARES_DIR)/pictures/spares.log 2>&1 \
	    || (tail -20 $(SPARES_DIR)/pictures/spares.log; exit 1)
	@test -s $@ || (tail -20 $(SPARES_DIR)/pictures/spares.log; exit 1)

# expected failure of the spare check, on a copy of the layout with a floating spare input, a missing cluster
# and a spare flop out of its chain
.PHONY: spares-check-bad
spares-check-bad:
	$(SPARES_CHECK_MAKE) check-spares-bad
