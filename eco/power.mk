# release 1.6: release 1.5's function with clock gates on the register groups that hold, as a patch applied after
# ECO 1's and ECO 2's to a copy of the sources, its synthesis, and its bench runs
POWER_DIR = $(BUILD_DIR)/power
POWER_SOURCES = $(POWER_DIR)/src
POWER_PATCH = eco/power.patch
POWER_NETLIST = $(POWER_DIR)/synth/$(DESIGN).v
POWER_REGRESSION = $(POWER_DIR)/regression
POWER_ANALYSIS = $(POWER_DIR)/analysis

STAMP_FILES_power_sources = $(ECO_PATCH) $(ECO2_PATCH) $(POWER_PATCH) eco/design_file.py design.json $(RTL_FILES) \
    $(wildcard model/*.py tb/*.sv) $(ECO_TEST_GENERATOR)

.PHONY: power-sources power-synth power-function power-regression power-regression-bad power-rtl-ci
power-sources: $(POWER_DIR)/design.json
power-synth: $(POWER_NETLIST)

$(POWER_DIR)/design.json: $(call stamp,power_sources)
	@rm -rf $(POWER_SOURCES)
	@mkdir -p $(POWER_SOURCES)/tests/cases
	cp -r rtl model tb design.json $(POWER_SOURCES)/
	cp $(ECO_TEST_GENERATOR) $(POWER_SOURCES)/tests/cases/
	patch -p1 -s -d $(POWER_SOURCES) < $(ECO_PATCH)
	patch -p1 -s -d $(POWER_SOURCES) < $(ECO2_PATCH)
	patch -p1 -s -d $(POWER_SOURCES) < $(POWER_PATCH)
	python3 eco/design_file.py $(POWER_SOURCES)/design.json $(POWER_SOURCES) > $@.new
	mv $@.new $@

# synthesized with the script and settings of ECO 2's copy
STAMP_FILES_power_rtl = $(sort $(wildcard $(POWER_SOURCES)/rtl/*.sv))
$(call stamp,power_rtl): $(POWER_DIR)/design.json
$(POWER_NETLIST): $(call stamp,power_rtl) $(call stamp,synthesis)
	@rm -rf $(POWER_DIR)/synth
	@mkdir -p $(POWER_DIR)/synth/rtl
	cp $$(python3 eco/design_file.py --rtl $(POWER_SOURCES)/design.json $(POWER_SOURCES)) $(POWER_DIR)/synth/rtl/
	$(SYNTH) $(SYNTH_SCRIPT) $(POWER_DIR)/synth $(THREADS) constraints/func.sdc \
	    $$(python3 eco/design_file.py --rtl-in $(POWER_DIR)/synth/rtl $(POWER_SOURCES)/design.json $(POWER_SOURCES)) \
	    > $(POWER_DIR)/synth/synth.log 2>&1 || (tail -20 $(POWER_DIR)/synth/synth.log; exit 1)
	@cat $(POWER_DIR)/synth/cells.rpt

power-function: $(POWER_DIR)/design.json
	$(SIGNOFF) run signoff/$(DESIGN)_power.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(POWER_DIR)/signoff/function

# the thirteen runs of release 1.5, unchanged, on the patched RTL
power-regression: $(POWER_DIR)/design.json
	python3 eco/regression_runs.py --simulator "$(BENCH_SIM)" --design $(POWER_DIR)/design.json \
	    --release-design design.json --release-expected tests/cases/eco1 --work $(POWER_REGRESSION)/runs

# expected failure: LINE_COUNT's gate without the reset term never clears the count
POWER_BAD_FILE = $(POWER_REGRESSION)/bad/register_file.sv
power-regression-bad: $(POWER_DIR)/design.json
	@mkdir -p $(dir $(POWER_BAD_FILE))
	sed 's/(line_accept || !rst_n),/(line_accept),/' $(POWER_SOURCES)/rtl/register_file.sv > $(POWER_BAD_FILE)
	grep -q "\.enable      (line_accept)," $(POWER_BAD_FILE)
	python3 eco/regression_runs.py --simulator "$(BENCH_SIM)" --design $(POWER_DIR)/design.json \
	    --release-design design.json --release-expected tests/cases/eco1 --work $(POWER_REGRESSION)/bad/runs \
	    --replace $(POWER_BAD_FILE) > $(POWER_REGRESSION)/bad/result.txt; test $$? -eq 1
	grep -qE "^13 runs in .*, [1-9][0-9]* failed, 0 listed as misses$$" $(POWER_REGRESSION)/bad/result.txt
	grep -A1 -E "^  core_reset +3 .* fail$$" $(POWER_REGRESSION)/bad/result.txt | grep -q "read of 1c gave xxxxxxxx"
	@echo "the regression failed with LINE_COUNT never cleared, as expected"

# lock, design file and bench of the power configuration, the regression and its expected failure; the layout's
# own landing checks are power-ci
power-rtl-ci: $(POWER_DIR)/design.json
	$(SIGNOFF) run signoff/$(DESIGN)_power.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(POWER_DIR)/signoff/ci
	$(MAKE) --no-print-directory power-regression power-regression-bad

# register loads of release 1.5's RTL and of the patched copy in the workload run, and the saving that the gates
# are expected to give in the sustained window (cycles 440 to 3711)
POWER_LOADS = python3 power/register_loads.py --simulator "$(BENCH_SIM)"
.PHONY: power-loads power-loads-bad
power-loads: $(POWER_NETLIST)
	$(POWER_LOADS) --design $(ECO2_DIR)/design.json --registers $(ECO2_DIR)/synth/registers.tsv \
	    --netlist $(ECO2_NETLIST) --work $(POWER_ANALYSIS)
	$(POWER_LOADS) --design $(POWER_DIR)/design.json --registers $(POWER_DIR)/synth/registers.tsv \
	    --netlist $(POWER_NETLIST) --work $(POWER_ANALYSIS)/patched
	python3 power/register_loads_plan.py $(POWER_ANALYSIS) $(POWER_ANALYSIS)/patched --out $(POWER_ANALYSIS)/plan.txt

# expected failures: a dump that ends before the window and one without the first register group
POWER_LOADS_BAD = $(POWER_ANALYSIS)/bad
POWER_LOADS_ECO2 = --design $(ECO2_DIR)/design.json --registers $(ECO2_DIR)/synth/registers.tsv --netlist $(ECO2_NETLIST)
power-loads-bad:
	@mkdir -p $(POWER_LOADS_BAD)
	awk '/^#/ && substr($$0, 2) + 0 > 3000000 {exit} {print}' $(POWER_ANALYSIS)/register_loads.vcd > $(POWER_LOADS_BAD)/short.vcd
	$(POWER_LOADS) $(POWER_LOADS_ECO2) --work $(POWER_LOADS_BAD)/short --dump $(POWER_LOADS_BAD)/short.vcd \
	    > $(POWER_LOADS_BAD)/short.txt 2>&1; test $$? -eq 1
	grep -qx "the dump ends at clk edge 2813, before the window's last cycle 3711" $(POWER_LOADS_BAD)/short.txt
	sed '/ probe_0 /d' $(POWER_ANALYSIS)/register_loads.vcd > $(POWER_LOADS_BAD)/group.vcd
	$(POWER_LOADS) $(POWER_LOADS_ECO2) --work $(POWER_LOADS_BAD)/group --dump $(POWER_LOADS_BAD)/group.vcd \
	    > $(POWER_LOADS_BAD)/group.txt 2>&1; test $$? -eq 1
	grep -qx "the dump lacks 1 register groups or gates, the first u_cfg_reset.stage1" $(POWER_LOADS_BAD)/group.txt
	@echo "the register loads failed on a dump that ends before the window and on one without a group, as expected"
