# bench runs and expected outputs of release 1.5, on the copy of the sources with ECO 1 and ECO 2 applied
ECO2_REGRESSION = $(ECO2_DIR)/regression
ECO2_GENERATOR = $(ECO2_SOURCES)/tests/cases/generate.py
ECO2_CASES_WORK = $(ECO2_DIR)/cases

.PHONY: eco2-regression eco2-regression-bad eco2-check-cases eco2-check-cases-bad

# the twelve runs of release 1.1 against tests/cases/eco1, gaps among them, which the sign-off bench no
# longer holds, and the new runs against tests/cases/eco2, each in the simulator on the copy's RTL
eco2-regression: $(ECO2_DIR)/design.json
	python3 eco/regression_runs.py --simulator "$(BENCH_SIM)" --design $(ECO2_DIR)/design.json \
	    --release-design design.json --release-expected tests/cases/eco1 --work $(ECO2_REGRESSION)/runs

# expected failure: a solver that numbers every line 0 while SWATH_LINES is set fails swath_lines alone
ECO2_BAD_SOLVER = $(ECO2_REGRESSION)/bad/solver.sv
eco2-regression-bad: $(ECO2_DIR)/design.json
	@mkdir -p $(dir $(ECO2_BAD_SOLVER))
	sed 's/(line_swath_lines && line_swath) ?/line_swath_lines ?/' $(ECO2_SOURCES)/rtl/solver.sv > $(ECO2_BAD_SOLVER)
	grep -q "line_number = line_swath_lines ? 16'd0 : line_count;" $(ECO2_BAD_SOLVER)
	python3 eco/regression_runs.py --simulator "$(BENCH_SIM)" --design $(ECO2_DIR)/design.json \
	    --release-design design.json --release-expected tests/cases/eco1 --work $(ECO2_REGRESSION)/bad/runs \
	    --replace $(ECO2_BAD_SOLVER) > $(ECO2_REGRESSION)/bad/result.txt; test $$? -eq 1
	grep -q "^13 runs in .*, 1 failed, 0 listed as misses$$" $(ECO2_REGRESSION)/bad/result.txt
	grep -qE "^  swath_lines +13 .* fail$$" $(ECO2_REGRESSION)/bad/result.txt
	@echo "the regression failed in swath_lines alone with a solver that numbers every line 0, as expected"

# the committed expected outputs of release 1.5 against a fresh run of the copy's generator, and those
# of release 1.1, which the copy's generator and model must give byte for byte
eco2-check-cases: $(ECO2_DIR)/design.json
	python3 checks/regenerate_cases.py --cases tests/cases/eco2 --generator $(ECO2_GENERATOR) \
	    --work $(ECO2_CASES_WORK)/eco2
	@rm -rf $(ECO2_CASES_WORK)/eco1
	python3 $(ECO2_GENERATOR) --release 1.1 --out $(ECO2_CASES_WORK)/eco1 > $(ECO2_CASES_WORK)/eco1.log
	diff -r -q -x README.rst tests/cases/eco1 $(ECO2_CASES_WORK)/eco1
	@echo "the files of release 1.1 regenerated unchanged"

# expected failure: a model that numbers a swath start 1 changes the records of swath_lines, and one that
# restarts the count at every swath start, set or not, changes those of release 1.1
ECO2_BAD_MODEL = $(ECO2_CASES_WORK)/bad/bad_cuckoo_reg_model.py
ECO2_BAD_MODEL_1_1 = $(ECO2_CASES_WORK)/bad/bad_1_1_cuckoo_reg_model.py
eco2-check-cases-bad: $(ECO2_DIR)/design.json
	@mkdir -p $(dir $(ECO2_BAD_MODEL))
	sed 's/number = 0 if context.swath_start and config.swath_lines/number = 1 if context.swath_start and config.swath_lines/' \
	    $(ECO2_SOURCES)/model/cuckoo_reg_model.py > $(ECO2_BAD_MODEL)
	grep -q "number = 1 if context.swath_start and config.swath_lines" $(ECO2_BAD_MODEL)
	python3 checks/regenerate_cases.py --cases tests/cases/eco2 --generator $(ECO2_GENERATOR) \
	    --model $(ECO2_BAD_MODEL) --work $(ECO2_CASES_WORK)/bad/eco2 > $(ECO2_CASES_WORK)/bad/regenerate_cases.txt; test $$? -eq 1
	test "$$(grep -c '^  differs ' $(ECO2_CASES_WORK)/bad/regenerate_cases.txt)" -eq 3
	test "$$(grep -c -E '^  differs swath_lines/(fit|cmd|records).hex at line' $(ECO2_CASES_WORK)/bad/regenerate_cases.txt)" -eq 3
	tail -1 $(ECO2_CASES_WORK)/bad/regenerate_cases.txt | grep -qx FAIL
	sed 's/number = 0 if context.swath_start and config.swath_lines/number = 0 if context.swath_start/' \
	    $(ECO2_SOURCES)/model/cuckoo_reg_model.py > $(ECO2_BAD_MODEL_1_1)
	grep -q "number = 0 if context.swath_start else" $(ECO2_BAD_MODEL_1_1)
	@rm -rf $(ECO2_CASES_WORK)/bad/eco1
	python3 $(ECO2_GENERATOR) --release 1.1 --model $(ECO2_BAD_MODEL_1_1) --out $(ECO2_CASES_WORK)/bad/eco1 \
	    > $(ECO2_CASES_WORK)/bad/eco1.log
	diff -r -q -x README.rst tests/cases/eco1 $(ECO2_CASES_WORK)/bad/eco1 > $(ECO2_CASES_WORK)/bad/eco1_diff.txt; test $$? -eq 1
	! grep -v -E '^Files tests/cases/eco1/[a-z_]+/(fit|cmd|records).hex and .* differ$$' $(ECO2_CASES_WORK)/bad/eco1_diff.txt
	grep -q "/gaps/records.hex" $(ECO2_CASES_WORK)/bad/eco1_diff.txt
	@echo "swath_lines differed with a swath start numbered 1, and $$(grep -c . $(ECO2_CASES_WORK)/bad/eco1_diff.txt) files of release 1.1 with the count restarted at every swath start, as expected"

# every landing: the locked limits, design file and bench of the patched copy, all runs of release 1.1 and
# 1.5 on its RTL, its expected outputs against their generator, the committed timing models of 1.5 against
# 1.4's, and the expected failures of each
.PHONY: eco2-ci
eco2-ci: $(ECO2_DIR)/design.json
	$(SIGNOFF) run signoff/$(DESIGN)_eco2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(ECO2_DIR)/signoff/ci
	$(MAKE) --no-print-directory eco2-regression eco2-regression-bad eco2-check-cases eco2-check-cases-bad eco2-models \
	    eco2-models-bad
