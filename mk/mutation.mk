# Planted-fault check

MUTATION_DIR := $(BUILD)/mutation
MUTATION_TIMEOUT ?= 600

# Judge four rows at a time. The baseline pattern-sim and row M020 form the longest chain,
# so six jobs finish no sooner and only take cores from the other CI targets.
MUTATION_JOBS ?= 4

.PHONY: mutation mutation-draw mutation-draw-main

# Run every row of the committed table
mutation:
	@mkdir -p $(MUTATION_DIR)
	python3 scripts/mutate.py --work $(MUTATION_DIR) run --timeout $(MUTATION_TIMEOUT) --jobs $(MUTATION_JOBS)

TESTS += mutation

# Append rows to the table, outside CI
# Constraint rows are checked by io-ring alone, because constraints-check fails on any edit
# of card.lpf once its generated bad cases go stale.
MUTATION_SEED ?= 381
MUTATION_RTL_COUNT ?= 12
MUTATION_IO_COUNT ?= 4
MUTATION_RTL_FILES := rtl/lib/cdc_fifo.sv=link-cdc-test rtl/lib/enc_8b10b.sv=link-coder-test \
                      rtl/lib/dec_8b10b.sv=link-coder-test rtl/link/link_rx.sv=link-rx-test \
                      rtl/link/link_lane.sv=link-rx-test rtl/fc/fc_rx.sv=fc-rx-test
MUTATION_IO_FILES := constraints/card.lpf=io-ring mk/io.mk=io-ring

# Rows over the pattern unit, the fitter and the event builder, drawn once the units were
# reworked; later draws only add rows
MUTATION_MAIN_SEED ?= 1220
MUTATION_MAIN_COUNT ?= 6
MUTATION_MAIN_FILES := rtl/pattern/pattern_engine.sv=pattern-sim rtl/hitmap/hitmap_builder.sv=pattern-sim \
                       rtl/fitter/fit_engine.sv=fitter-sim rtl/fitter/fit_walker.sv=fitter-sim \
                       rtl/evb/event_builder.sv=evb-test rtl/evb/dec_sender.sv=evb-test

mutation-draw-main:
	python3 scripts/mutate.py draw --seed $(MUTATION_MAIN_SEED) --count $(MUTATION_MAIN_COUNT) $(MUTATION_MAIN_FILES)

mutation-draw:
	python3 scripts/mutate.py draw --seed $(MUTATION_SEED) --count $(MUTATION_RTL_COUNT) $(MUTATION_RTL_FILES)
	python3 scripts/mutate.py draw --seed $(MUTATION_SEED) --count $(MUTATION_IO_COUNT) $(MUTATION_IO_FILES)
