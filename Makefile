# Track trigger card build

BUILD ?= build
export BUILD

.PHONY: all ci test list-tests results clean
all: ci

# Each fragment adds its own targets and appends CI test targets to TESTS
TESTS :=
CI_PREP :=
include $(sort $(wildcard mk/*.mk))

# Run every CI target and print the pass and fail counts
ci:
	@echo "ci: building shared prerequisites"
	@$(MAKE) --no-print-directory $(CI_PREP) || { echo "0 passed, 1 failed"; exit 1; }
	@scripts/run_tests.sh $(TESTS)

test: $(TESTS)

list-tests:
	@echo $(TESTS)

clean:
	rm -rf $(BUILD)/*

# Every long result of the runs folder, from committed files
results: efficiency efficiency-pivot-mark fit-quality model io-ring-seeds link-ooc pattern-ooc \
         fitter-ooc evb-ooc evb-fc-ooc eth-mac-ooc eth-stack-ooc sram-ooc regs-ooc flash-ooc \
         unit-util full-pnr tb-top-full tb-top-planted tb-top-rates unit-pattern-long unit-fitter-long \
         link-planted evb-planted eth-stack-planted sram-planted coverage
