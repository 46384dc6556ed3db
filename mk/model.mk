# Reference model, road table, cases and efficiency study

MODEL_CXX ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel/include -MMD -MP
MODEL_DIR := $(BUILD)/model
MODEL_LIB := $(MODEL_DIR)/libtrigger.a

MODEL_SOURCES := $(sort $(wildcard model/src/*.cpp))
MODEL_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_DIR)/obj/%.o,$(MODEL_SOURCES))
MODEL_TOOLS := $(patsubst model/tools/%.cpp,$(MODEL_DIR)/bin/%,$(sort $(wildcard model/tools/*.cpp)))
MODEL_TESTS := $(patsubst model/tests/%.cpp,$(MODEL_DIR)/test/%,$(sort $(wildcard model/tests/*.cpp)))

.PHONY: model-lib model-tools model-test road-table road-table-check road-table-sv-check cases \
        cases-check formats-sv-check \
        efficiency efficiency-short efficiency-pivot-mark

model-lib: $(MODEL_LIB)
model-tools: $(MODEL_TOOLS)

$(MODEL_DIR)/obj/%.o: model/src/%.cpp
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(MODEL_DIR)/bin/%: model/tools/%.cpp $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

$(MODEL_DIR)/test/%: model/tests/%.cpp $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

-include $(MODEL_OBJECTS:.o=.d) $(MODEL_TOOLS:=.d) $(MODEL_TESTS:=.d)

# Road table, tuned by the efficiency study
ROAD_TABLE_FILE ?= model/tables/road_table.txt
ROAD_TABLE_PACKAGE ?= rtl/pattern/road_table_pkg.sv
ROAD_TABLE_ARGS := --geometry model/geometry.txt --region-shift 3 --threshold 10 --coverage 0.95 \
                   --seed-halfwidth 0 --tracks 400000 --seed 1

road-table: $(MODEL_DIR)/bin/gen_road_table
	$< $(ROAD_TABLE_ARGS) --table $(ROAD_TABLE_FILE) --package $(ROAD_TABLE_PACKAGE)

road-table-check: $(MODEL_DIR)/bin/gen_road_table
	@mkdir -p $(MODEL_DIR)/road_table
	$< $(ROAD_TABLE_ARGS) --table $(MODEL_DIR)/road_table/road_table.txt \
	    --package $(MODEL_DIR)/road_table/road_table_pkg.sv
	diff -u $(ROAD_TABLE_FILE) $(MODEL_DIR)/road_table/road_table.txt
	diff -u $(ROAD_TABLE_PACKAGE) $(MODEL_DIR)/road_table/road_table_pkg.sv
	@echo "road-table-check: committed road table and package match the generator"

# Read the package with all three tools and compare its fields with the model
road-table-sv-check: $(MODEL_DIR)/bin/dump_road_table
	@mkdir -p $(MODEL_DIR)/road_table
	$(MODEL_DIR)/bin/dump_road_table $(ROAD_TABLE_FILE) > $(MODEL_DIR)/road_table/model_dump.txt
	iverilog -g2012 -o $(MODEL_DIR)/road_table/dump.vvp $(ROAD_TABLE_PACKAGE) model/tests/road_table_dump.sv
	vvp -n $(MODEL_DIR)/road_table/dump.vvp | grep -v 'finish called' > $(MODEL_DIR)/road_table/package_dump.txt
	diff -u $(MODEL_DIR)/road_table/model_dump.txt $(MODEL_DIR)/road_table/package_dump.txt
	verilator --lint-only -Wall $(ROAD_TABLE_PACKAGE) model/tests/road_table_dump.sv --top-module road_table_dump
	yosys -q -p 'read_slang $(ROAD_TABLE_PACKAGE)' > $(MODEL_DIR)/road_table/yosys.log
	@echo "road-table-sv-check: package fields match the model table in Icarus, Verilator and Yosys read the package"

# Test cases with their fixed seeds
CASE_ARGS_short := --kind short --seed 21 --events 20 --first-tag 1
CASE_ARGS_burst600 := --kind burst600 --seed 22 --events 4 --first-tag 16777214
CASE_ARGS_pivot_noise := --kind pivot_noise --seed 23 --events 4 --first-tag 100
CASE_ARGS_small_drift := --kind small_drift --seed 24 --events 4 --first-tag 200
CASE_ARGS_three_tracks := --kind three_tracks --seed 25 --events 4 --first-tag 300
CASE_ARGS_one_track := --kind one_track --seed 26 --events 6 --first-tag 400
CASE_NAMES := short burst600 pivot_noise small_drift three_tracks one_track
CASES_DIR ?= tests/cases

cases: $(MODEL_DIR)/bin/gen_events
	@mkdir -p $(CASES_DIR)
	$(foreach name,$(CASE_NAMES),$< $(CASE_ARGS_$(name)) --out $(CASES_DIR)/$(name).evt &&) true

cases-check: $(MODEL_DIR)/bin/gen_events $(MODEL_DIR)/bin/check_cases
	@mkdir -p $(MODEL_DIR)/cases
	$(foreach name,$(CASE_NAMES),$< $(CASE_ARGS_$(name)) --out $(MODEL_DIR)/cases/$(name).evt && \
	    diff -q $(CASES_DIR)/$(name).evt $(MODEL_DIR)/cases/$(name).evt &&) true
	$(MODEL_DIR)/bin/check_cases $(foreach name,$(CASE_NAMES),$(CASES_DIR)/$(name).evt)
	@echo "cases-check: committed cases match the generator and load"

# Unit tests, then the same checks on planted bad inputs, each of which must fail
model-test: $(MODEL_TESTS)
	@for test in $(MODEL_TESTS); do echo "model-test: running $$test"; $$test || exit 1; done
	@mkdir -p $(MODEL_DIR)/planted
	sed 's/^threshold .*/threshold 12/' model/tables/road_table.txt > $(MODEL_DIR)/planted/threshold.txt
	@if $(MODEL_DIR)/test/test_model model/geometry.txt $(MODEL_DIR)/planted/threshold.txt \
	    > $(MODEL_DIR)/planted/threshold.log 2>&1; then \
	  echo "model-test: a road table with threshold 12 was accepted"; exit 1; fi
	grep -q 'threshold must be 1 to 11' $(MODEL_DIR)/planted/threshold.log
	@echo "model-test: planted bad road table rejected as expected"
	sed 's/^layer 9 .*/layer 9 1660.0 5.0 8.0 -1020.0/' model/geometry.txt > $(MODEL_DIR)/planted/geometry.txt
	@if $(MODEL_DIR)/test/test_model $(MODEL_DIR)/planted/geometry.txt \
	    > $(MODEL_DIR)/planted/geometry.log 2>&1; then \
	  echo "model-test: a geometry with a stereo pivot layer was accepted"; exit 1; fi
	grep -q 'pivot layers must have stereo angle 0' $(MODEL_DIR)/planted/geometry.log
	@echo "model-test: planted bad geometry rejected as expected"
	@echo "model-test: passed"

TESTS += model-test road-table-check road-table-sv-check cases-check

# Efficiency study; the event seeds differ from the tuning seeds 11 and 12
efficiency-short: $(MODEL_DIR)/bin/efficiency
	@mkdir -p $(MODEL_DIR)/efficiency-short
	$< --tracks 5000 --burst-events 100 --seed 2001 --min-efficiency 0.95 \
	    --misses $(MODEL_DIR)/efficiency-short/misses.txt

efficiency: $(MODEL_DIR)/bin/efficiency
	@mkdir -p runs/efficiency
	$< --tracks 20000 --burst-events 500 --seed 1001 --min-efficiency 0.95 --sensitivity 10000 \
	    --misses runs/efficiency/misses.txt --report runs/efficiency/README.md \
	    --commit $$(git rev-parse --short HEAD)

TESTS += efficiency-short

# Trial of narrower pivot-layer marks against the close-pair loss, outside CI
PIVOT_MARK_REACHES := -1 0 1 2 3

efficiency-pivot-mark: $(MODEL_DIR)/bin/efficiency
	@mkdir -p $(MODEL_DIR)/pivot-mark runs/efficiency
	for reach in $(PIVOT_MARK_REACHES); do \
	  $< --tracks 10000 --burst-events 100 --seed 3001 --min-efficiency 0 --pivot-mark $$reach \
	    --report $(MODEL_DIR)/pivot-mark/reach$$reach.md > $(MODEL_DIR)/pivot-mark/reach$$reach.log & \
	done; wait
	python3 scripts/pivot_mark_table.py $(foreach reach,$(PIVOT_MARK_REACHES),$(reach)=$(MODEL_DIR)/pivot-mark/reach$(reach).md) \
	  > runs/efficiency/pivot_mark.md
	cat runs/efficiency/pivot_mark.md

# Compare the model's packed candidate and segment with the card package
formats-sv-check: $(MODEL_DIR)/bin/dump_formats
	@mkdir -p $(MODEL_DIR)/formats
	$(MODEL_DIR)/bin/dump_formats > $(MODEL_DIR)/formats/model_dump.txt
	iverilog -g2012 -o $(MODEL_DIR)/formats/dump.vvp rtl/pkg/card_pkg.sv model/tests/formats_bits.sv
	vvp -n $(MODEL_DIR)/formats/dump.vvp | grep -v 'finish called' > $(MODEL_DIR)/formats/package_dump.txt
	diff -u $(MODEL_DIR)/formats/model_dump.txt $(MODEL_DIR)/formats/package_dump.txt
	@echo "formats-sv-check: packed candidate and segment match the card package"

TESTS += formats-sv-check
