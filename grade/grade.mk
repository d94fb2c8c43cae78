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
	$(SIGNOFF) run signoff/$(DESIGN)_1ghz.toml --only lock,design,bench -j $(THREADS) --out $(GRADE_DIR)/signoff/function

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
