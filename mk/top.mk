# Whole card: lint, simulation compile, synthesis, place and route, bitstream

TOP_BUILD := $(BUILD)/top
TOP_PACKAGES := rtl/pkg/card_pkg.sv rtl/lib/code8b10b_pkg.sv $(filter-out rtl/pkg/card_pkg.sv rtl/lib/code8b10b_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
TOP_RTL := $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES) rtl/io_ring/%,$(sort $(wildcard rtl/*/*.sv)))
TOP_PRIMITIVES := $(filter-out tb/prim/card_io_tb.sv,$(sort $(wildcard tb/prim/*.sv)))
TOP_LPF := constraints/card.lpf
# Committed seed, one that met every clock in full place and route of the present RTL (runs/full-pnr/)
TOP_SEED ?= 1
TOP_SEEDS ?= 1 2 3 4
TOP_READ = read_verilog -lib -specify +/ecp5/cells_sim.v; read_slang $(YOSYS_DATDIR)/ecp5/cells_bb.v

.PHONY: top-lint top-icarus top-synth top-pack pack-check-test full-pnr unit-util

# Shared prerequisites are built once, before the CI targets run in parallel, so that no two
# targets write the same file at once
CI_PREP += $(MODEL_LIB) $(MODEL_TOOLS) $(MODEL_TESTS) $(TB_LOOP) $(IO_BUILD)/ring/ring.json

top-lint:
	@echo "top-lint: verilator -Wall on card_top"
	verilator --lint-only -Wall --timing --top-module card_top $(wildcard rtl/*/*.vlt) $(TOP_PRIMITIVES) $(TOP_RTL)
	@echo "top-lint: PASS"

top-icarus:
	@mkdir -p $(TOP_BUILD)
	@echo "top-icarus: iverilog -g2012 compile of card_top"
	iverilog -g2012 -s card_top -o $(TOP_BUILD)/card_top.vvp $(TOP_PRIMITIVES) $(TOP_RTL)
	@echo "top-icarus: PASS"

# Synthesize sector_pattern and segment_fitter once for all four sector chains, and the rest of
# the card with them as black boxes, then flatten the parts into one netlist with the names of a
# single run. A single run of the whole card takes about four times as long, most of it in
# memory_libmap and opt_clean, whose time per memory or call grows with the size of the module.
# A shared module must keep no parameters, since Yosys refuses a black box used with parameters.
TOP_SHARED := sector_pattern segment_fitter
TOP_PARTS := $(foreach part,card_top $(TOP_SHARED),$(TOP_BUILD)/part_$(part).json)
TOP_BLACKBOXES_card_top := $(addprefix --blackboxed-module ,$(TOP_SHARED))
TOP_SYNTH_JOBS ?= 3

$(TOP_BUILD)/part_%.json: $(TOP_RTL)
	@mkdir -p $(TOP_BUILD)
	@echo "top-synth: synth_ecp5 on $*"
	yosys -q -l $(TOP_BUILD)/synth_$*.log -p "$(TOP_READ) $(TOP_RTL) --top $* $(TOP_BLACKBOXES_$*); \
	  synth_ecp5 -nowidelut -top $* -run :check; autoname; blackbox =A:whitebox; delete =A:blackbox; \
	  write_json $@.partial"
	mv $@.partial $@

$(TOP_BUILD)/card_top.json: $(TOP_PARTS)
	@echo "top-synth: joining $(words $^) parts"
	yosys -q -l $(TOP_BUILD)/synth.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	  $(foreach part,$^,read_json $(part);) hierarchy -check -top card_top; \
	  flatten; opt_clean; autoname; hierarchy -check; blackbox =A:whitebox; \
	  tee -o $(TOP_BUILD)/synth_stat.txt stat; check -noinit; write_json $@.partial"
	mv $@.partial $@

# Build the parts side by side
top-synth:
	@$(MAKE) --no-print-directory -j $(TOP_SYNTH_JOBS) $(TOP_BUILD)/card_top.json
	python3 scripts/check_constraints.py --lpf $(TOP_LPF) --netlist $(TOP_BUILD)/card_top.json --top card_top
	python3 scripts/check_reset_copies.py --netlist $(TOP_BUILD)/card_top.json
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO)$$" $(TOP_BUILD)/synth_stat.txt
	@echo "top-synth: PASS"

# Pack the netlist for the device, which maps every cell; the place and route is full-pnr
top-pack: top-synth
	@echo "top-pack: nextpnr-ecp5 --pack-only"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pack-only \
	  --json $(TOP_BUILD)/card_top.json --lpf $(TOP_LPF) -l $(TOP_BUILD)/pack.log -q
	python3 scripts/check_pack.py $(TOP_BUILD)/pack.log
	@echo "top-pack: PASS"

# Show that the packing check fails on a table over capacity, an unparsed line, a missing
# section and an unfinished run
PACK_CASES := tests/cases/pack/good.txt

pack-check-test: $(PACK_CASES)
	@mkdir -p $(TOP_BUILD)/pack_cases
	@echo "pack-check-test: good table must pass"
	python3 scripts/check_pack.py $(PACK_CASES)
	sed 's/66249\/  83640    79%/86249\/  83640   103%/' $(PACK_CASES) > $(TOP_BUILD)/pack_cases/over.txt
	sed 's/67\/    208    32%/sixty-seven of 208/' $(PACK_CASES) > $(TOP_BUILD)/pack_cases/unparsed.txt
	grep -v utilisation $(PACK_CASES) > $(TOP_BUILD)/pack_cases/no_section.txt
	grep -v finished $(PACK_CASES) > $(TOP_BUILD)/pack_cases/unfinished.txt
	@for bad in over unparsed no_section unfinished; do \
	  echo "pack-check-test: $$bad must fail"; \
	  if python3 scripts/check_pack.py $(TOP_BUILD)/pack_cases/$$bad.txt; then \
	    echo "pack-check-test: $$bad passed, so the check is blind"; exit 1; fi; \
	done
	@echo "pack-check-test: PASS"

TESTS += top-lint top-icarus top-pack pack-check-test

# Utilization per unit, each unit synthesized alone
UNIT_TOPS := link_rx_fifo sector_pattern segment_fitter evb_top fc_rx sram_buffer_top eth_mac eth_stack \
             reg_bus flash_updater card_io

$(TOP_BUILD)/unit_%.txt: $(TOP_RTL)
	@mkdir -p $(TOP_BUILD)
	yosys -q -l $(TOP_BUILD)/unit_$*.log -p "$(TOP_READ) $(TOP_RTL) --top $*; \
	  synth_ecp5 -nowidelut -top $*; tee -q -o $@ stat"

unit-util: $(foreach unit,$(UNIT_TOPS),$(TOP_BUILD)/unit_$(unit).txt)
	python3 scripts/unit_util.py $(foreach unit,$(UNIT_TOPS),$(unit)=$(TOP_BUILD)/unit_$(unit).txt) \
	  | tee $(TOP_BUILD)/unit_util.md

# Full place and route on the committed seed and three others, side by side
# A seed that has not finished routing after TOP_PNR_TIMEOUT seconds is stopped and counts as a
# failed seed. The target fails unless the committed seed and one other meet every clock with
# the routed-delay and hold check passing. A seed that routes takes 25 to 45 minutes, and one
# that had not finished after an hour was still fighting about 200 arcs with ten-minute
# iterations after 80 minutes, so an hour is the limit.
TOP_ROUTER ?= router1
TOP_PNR_TIMEOUT ?= 3600
TOP_PNR_OPTIONS ?=

full-pnr: $(TOP_BUILD)/card_top.json
	@echo "full-pnr: nextpnr-ecp5 seeds $(TOP_SEEDS), $(TOP_ROUTER), placer $(PNR_PLACER), floorplan $(or $(FLOORPLAN),none), at most $(TOP_PNR_TIMEOUT) s each"
	printf '%s\n' $(TOP_SEEDS) | xargs -P 4 -I{} sh -c '\
	  rm -rf $(TOP_BUILD)/seed{} && mkdir -p $(TOP_BUILD)/seed{} && \
	  FLOORPLAN=$(FLOORPLAN) timeout $(TOP_PNR_TIMEOUT) nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	    --placer $(PNR_PLACER) $(PNR_FLOORPLAN) --router $(TOP_ROUTER) $(TOP_PNR_OPTIONS) --seed {} \
	    --json $(TOP_BUILD)/card_top.json --lpf $(TOP_LPF) --report $(TOP_BUILD)/seed{}/report.json \
	    --write $(TOP_BUILD)/seed{}/routed.json --textcfg $(TOP_BUILD)/seed{}/card_top.config \
	    --sdf $(TOP_BUILD)/seed{}/routed.sdf \
	    -l $(TOP_BUILD)/seed{}/pnr.log -q; \
	  echo "full-pnr: seed {} nextpnr exit $$?"'
	python3 scripts/pnr_summary.py $(foreach seed,$(TOP_SEEDS),$(seed)=$(TOP_BUILD)/seed$(seed)/pnr.log) \
	  | tee $(TOP_BUILD)/summary.md
	@if [ -f $(TOP_BUILD)/seed$(TOP_SEED)/card_top.config ]; then \
	  python3 scripts/plot_placement.py $(TOP_BUILD)/seed$(TOP_SEED)/routed.json $(TOP_BUILD)/placement.png $(FLOORPLAN) && \
	  ecppack --compress $(TOP_BUILD)/seed$(TOP_SEED)/card_top.config --bit $(TOP_BUILD)/card_top.bit; \
	else echo "full-pnr: the committed seed $(TOP_SEED) has no routed result, so no picture and no bitstream"; fi
	@for seed in $(TOP_SEEDS); do \
	  echo "full-pnr: routed-delay and hold check, seed $$seed"; \
	  if [ ! -f $(TOP_BUILD)/seed$$seed/routed.sdf ]; then \
	    echo "check_routed_delays: FAIL, seed $$seed has no routed result" > $(TOP_BUILD)/seed$$seed/delay_check.txt; \
	  else \
	    python3 scripts/check_routed_delays.py --sdf $(TOP_BUILD)/seed$$seed/routed.sdf \
	      --routed $(TOP_BUILD)/seed$$seed/routed.json --report $(TOP_BUILD)/seed$$seed/report.json \
	      --period sram_capture_clk=8000 --period system_clk_90=8000 \
	      > $(TOP_BUILD)/seed$$seed/delay_check.txt; \
	  fi; \
	  grep -v "^  " $(TOP_BUILD)/seed$$seed/delay_check.txt | tail -n 12; \
	done
	@python3 scripts/check_release_timing.py --committed $(TOP_SEED) \
	  $(foreach seed,$(TOP_SEEDS),--seed $(seed)=$(TOP_BUILD)/seed$(seed)/pnr.log \
	  --delay $(seed)=$(TOP_BUILD)/seed$(seed)/delay_check.txt) > $(TOP_BUILD)/timing_check.txt; \
	  status=$$?; cat $(TOP_BUILD)/timing_check.txt; exit $$status
