# Line coverage of the RTL by the top-level testbench

COVERAGE_DIR := $(BUILD)/coverage
COVERAGE_CARD := $(COVERAGE_DIR)/obj/Vtb_top
COVERAGE_RUNS = $(TB_TOP_CI) $(TB_TOP_LONG)
COVERAGE_NAMES = $(foreach run,$(COVERAGE_RUNS),$(firstword $(subst :, ,$(run))))
COVERAGE_FIRST := accept_10ms expiry_12ms reset_fc_access
COVERAGE_ORDER = $(filter $(COVERAGE_FIRST),$(COVERAGE_NAMES)) $(filter-out $(COVERAGE_FIRST),$(COVERAGE_NAMES))
COVERAGE_JOBS ?= 4
COVERAGE_TIMEOUT ?= 2700
COVERAGE_MIN ?= 90

.PHONY: coverage coverage-build coverage-report-test

# Verilate a second card with line coverage, apart from the normal build
coverage-build: model-lib
	@test -f rtl/top/card_top.sv || { echo "coverage: rtl/top/card_top.sv does not exist"; exit 1; }
	@mkdir -p $(COVERAGE_DIR)
	@echo "coverage: verilator --coverage-line into $(COVERAGE_DIR)/obj"
	@verilator --cc --exe --build --timing --coverage-line -j $(COVERAGE_JOBS) -O2 --Mdir $(COVERAGE_DIR)/obj \
	  --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
	  +incdir+tb/top +incdir+rtl/pkg +incdir+rtl/lib \
	  -CFLAGS "$(TB_CXXFLAGS)" -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  $(TB_RTL) $(TB_PRIMITIVES) $(TB_MODELS) tb/top/tb_top.sv \
	  $(CURDIR)/tb/top/main_dut.cpp $(addprefix $(CURDIR)/,$(TB_COMMON)) $(CURDIR)/tb/top/harness.cpp \
	  $(CURDIR)/tb/top/system_tests.cpp \
	  >$(COVERAGE_DIR)/verilator.log 2>&1 || { tail -n 40 $(COVERAGE_DIR)/verilator.log; \
	  echo "coverage: FAIL Verilator build"; exit 1; }

# Run one card test with its plusargs and its own coverage file. The recipe always succeeds, so
# that the other runs go on, and leaves PASS or FAIL in the result file.
$(COVERAGE_DIR)/runs/%.result:
	@mkdir -p $(COVERAGE_DIR)/runs $(COVERAGE_DIR)/data
	@rm -f $(COVERAGE_DIR)/data/$*.dat
	@echo "coverage: starting $*"
	@start=$$(date +%s); run='$(filter $*:% $*,$(COVERAGE_RUNS))'; \
	  case "$$run" in *:*) run="$$run,";; *) run="$$run:";; esac; \
	  run="$$run+verilator+coverage+file+$(abspath $(COVERAGE_DIR))/data/$*.dat"; \
	  if tb/top/run_tests.sh $(COVERAGE_CARD) PASS $(COVERAGE_TIMEOUT) "$$run" >$(COVERAGE_DIR)/runs/$*.log 2>&1; \
	  then result=PASS; else result=FAIL; fi; \
	  echo "$$result" >$@; \
	  echo "coverage: $* $$result ($$(( $$(date +%s) - start )) s)"

# Build, run every card test, merge and report. A failed run fails the target after the report.
coverage: coverage-build
	@rm -rf $(COVERAGE_DIR)/runs $(COVERAGE_DIR)/data $(COVERAGE_DIR)/annotated
	@echo "coverage: $(words $(COVERAGE_NAMES)) runs, $(COVERAGE_JOBS) at a time, time limit $(COVERAGE_TIMEOUT) s each"
# Start the three longest runs first, so that the others fill the slots beside them
	@$(MAKE) --no-print-directory -k -j $(COVERAGE_JOBS) $(addprefix $(COVERAGE_DIR)/runs/,$(addsuffix .result,$(COVERAGE_ORDER))) || \
	  echo "coverage: some runs could not be started"

	@echo "coverage: merging $$(ls $(COVERAGE_DIR)/data/*.dat 2>/dev/null | wc -l) coverage files"
	@ls $(COVERAGE_DIR)/data/*.dat >/dev/null 2>&1 || { echo "coverage: FAIL no run wrote coverage"; exit 1; }
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/data/*.dat
	verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat

	@echo "coverage: annotating sources into $(COVERAGE_DIR)/annotated"
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated --annotate-min 1 $(COVERAGE_DIR)/merged.dat \
	  > $(COVERAGE_DIR)/annotate.log
	@cat $(COVERAGE_DIR)/annotate.log

	@failed=$$(for name in $(COVERAGE_NAMES); do grep -qx PASS $(COVERAGE_DIR)/runs/$$name.result 2>/dev/null || echo $$name; done); \
	  missing=$$(for name in $(COVERAGE_NAMES); do test -f $(COVERAGE_DIR)/data/$$name.dat || echo $$name; done); \
	  python3 scripts/coverage_report.py --min $(COVERAGE_MIN) --expect $(TB_RTL) \
	    -- $(COVERAGE_DIR)/merged.info > $(COVERAGE_DIR)/summary.txt 2>&1; report=$$?; \
	  cat $(COVERAGE_DIR)/summary.txt; \
	  echo "coverage: runs failed: $${failed:-none}" | tee -a $(COVERAGE_DIR)/summary.txt; \
	  echo "coverage: runs without coverage: $${missing:-none}" | tee -a $(COVERAGE_DIR)/summary.txt; \
	  if [ -n "$$failed" ] || [ -n "$$missing" ] || [ "$$report" -ne 0 ]; then echo "coverage: FAIL"; exit 1; fi
	@echo "coverage: PASS"

# Report script on hand-written inputs: the good one must pass, every bad one must fail with its reason
COVERAGE_CASES := tests/cases/coverage

coverage-report-test:
	@mkdir -p $(COVERAGE_DIR)/report-test
	@echo "coverage-report-test: good.info must pass at exactly 90%"
	@python3 scripts/coverage_report.py --min 90 $(COVERAGE_CASES)/good.info \
	  > $(COVERAGE_DIR)/report-test/good.out 2>&1 || \
	  { cat $(COVERAGE_DIR)/report-test/good.out; echo "coverage-report-test: FAIL good.info was rejected"; exit 1; }
	@grep -F "total line coverage 90.0% (9 of 10 lines in 2 files)" $(COVERAGE_DIR)/report-test/good.out || \
	  { cat $(COVERAGE_DIR)/report-test/good.out; echo "coverage-report-test: FAIL wrong total for good.info"; exit 1; }
	@for planted in "under_minimum:total line coverage 85.0% is under the minimum of 90%" \
	  "empty:holds no coverage record" "unparsed_line:cannot parse line 7" \
	  "no_rtl_file:names no rtl/ file" "missing:cannot read"; do \
	  name=$${planted%%:*}; expect=$${planted#*:}; \
	  echo "coverage-report-test: $$name.info must fail"; \
	  if python3 scripts/coverage_report.py --min 90 $(COVERAGE_CASES)/$$name.info \
	    > $(COVERAGE_DIR)/report-test/$$name.out 2>&1; then \
	    cat $(COVERAGE_DIR)/report-test/$$name.out; echo "coverage-report-test: FAIL $$name.info passed"; exit 1; fi; \
	  grep -F -- "$$expect" $(COVERAGE_DIR)/report-test/$$name.out || { cat $(COVERAGE_DIR)/report-test/$$name.out; \
	    echo "coverage-report-test: FAIL $$name.info failed for another reason"; exit 1; }; \
	done
	@echo "coverage-report-test: PASS"

TESTS += coverage-report-test
