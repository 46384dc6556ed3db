# Top-level testbench

TB_TOP_DIR := $(BUILD)/tb_top
TB_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -I$(CURDIR)/tb/top -I$(CURDIR)/model/include
TB_COMMON := tb/top/bench.cpp tb/top/coder.cpp tb/top/scoreboard.cpp tb/top/model_adapter.cpp \
  tb/top/ethernet.cpp tb/top/host.cpp tb/top/readout.cpp
TB_HEADERS := $(wildcard tb/top/*.hpp)
TB_LOOP := $(TB_TOP_DIR)/loop/tb_loop
TB_CARD := $(TB_TOP_DIR)/obj/Vtb_top
TB_TIMEOUT ?= 900

# Loopback tests of the drivers, receivers and scoreboard
TB_LOOP_TESTS := coder loop_link loop_fc loop_decision crc loop_eth
# Planted faults that each check must catch
TB_LOOP_PLANTED := coder:+plant=1 loop_link:+plant=2 loop_fc:+plant=3 \
  loop_decision:+plant_decision=late loop_decision:+plant_decision=order \
  loop_decision:+plant_decision=flags loop_decision:+plant_decision=missing \
  loop_decision:+plant_decision=duplicate loop_decision:+plant_decision=check \
  loop_decision:+plant_decision=code crc:+plant=4 \
  $(foreach fault,crc gap preamble sequence arp echo ip_checksum udp_checksum fragment loss bit rejected missing \
    duplicate,loop_eth:+plant_eth=$(fault))

# Card tests: the CI subset and the rest. mdio, mac_rx_errors and register_map take about 25 s
# each, and the link_ and fc_reset_ tests 11 to 22 s; fc_reset_readout (45 s) and
# sram_late_records (85 s) stay out of CI.
TB_TOP_CI := basic short_frames code_errors malformed r1_pattern_reset r2_link_reset r6_tag_burst \
  readout_half_accepted arp icmp_echo bad_crc r7_r18_registers r3_register_errors mdio mac_rx_errors \
  link_marker_error link_clock_stop_status link_clock_stop_record fc_reset_sequence fc_reset_skipped_tag \
  fc_reset_tag_order fc_reset_tag_order_silent fc_reset_late_subevent register_map fc_reset_late_skip \
  fc_reset_continued_skip
TB_TOP_LONG := burst600 stalls drift r4_link_clock_stop r11_fc_phase fc_reset system_reset \
  rejected_freed r14_r23_burst_backlog r15_late_sector r20_link_alignment jumbo_readout flash_update \
  reset_system_access reset_phy_rx_access reset_link_access reset_pattern_access \
  reset_fc_access sram_late_records fc_reset_readout:+max_sim_us=20000 \
  accept_10ms:+max_sim_us=20000 expiry_12ms:+max_sim_us=20000

# Planted faults in the card tests' expectations and in the SRAM board delays, each of which must fail
TB_TOP_PLANTED := readout_half_accepted:+plant_sram_data readout_half_accepted:+plant_top=events_sent \
  arp:+plant_top=arp bad_crc:+plant_top=crc_count r20_link_alignment:+plant_top=busy \
  r7_r18_registers:+plant_top=session r3_register_errors:+plant_top=bus_error \
  flash_update:+plant_top=protected flash_update:+plant_top=reload register_map:+plant_top=register \
  mdio:+plant_top=mdio mdio:+plant_mdio_period mac_rx_errors:+plant_top=rx_count \
  sram_late_records:+plant_top=late fc_reset_readout:+plant_top=readout_wait

# Card sources: packages first, no I/O-ring top, primitive models without their self-test
TB_RTL_PACKAGES := rtl/pkg/card_pkg.sv rtl/lib/code8b10b_pkg.sv $(filter-out rtl/pkg/card_pkg.sv rtl/lib/code8b10b_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
TB_RTL := $(TB_RTL_PACKAGES) $(filter-out $(TB_RTL_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
TB_RTL := $(filter-out rtl/io_ring/%,$(TB_RTL))
TB_PRIMITIVES := $(filter-out tb/prim/card_io_tb.sv,$(sort $(wildcard tb/prim/*.sv)))
TB_MODELS := tb/models/sram_model.sv tb/models/spi_flash_model.sv

# Rate runs at 50 kHz on seeds 1 and 2, outside CI, then a short run that must fail because it asks for 50% more
# than the stated rates
TB_RATE_EVENTS ?= 500
TB_RATE_TIMEOUT ?= 3600
TB_RATE_SIM_US = $(shell echo $$(( $(TB_RATE_EVENTS) * 20 + 5000 )))

.PHONY: tb-loop tb-loop-planted tb-top tb-top-full tb-top-build tb-top-planted tb-top-rates

$(TB_LOOP): tb/top/main_loop.cpp $(TB_COMMON) $(TB_HEADERS) $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(CXX) $(TB_CXXFLAGS) tb/top/main_loop.cpp $(TB_COMMON) $(MODEL_LIB) -o $@

tb-loop: $(TB_LOOP)
	@tb/top/run_tests.sh $(TB_LOOP) PASS 300 $(TB_LOOP_TESTS)

tb-loop-planted: $(TB_LOOP)
	@tb/top/run_tests.sh $(TB_LOOP) FAIL 300 $(TB_LOOP_PLANTED)

# Verilate the card with the testbench shell; fails plainly while card_top is missing
tb-top-build: $(MODEL_LIB)
	@test -f rtl/top/card_top.sv || { echo "tb-top: rtl/top/card_top.sv does not exist yet"; echo "0 passed, 1 failed"; exit 1; }
	@mkdir -p $(TB_TOP_DIR)
	verilator --cc --exe --build --timing -j 2 -O2 --Mdir $(TB_TOP_DIR)/obj \
	  --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
	  +incdir+tb/top +incdir+rtl/pkg +incdir+rtl/lib \
	  -CFLAGS "$(TB_CXXFLAGS)" -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  $(TB_RTL) $(TB_PRIMITIVES) $(TB_MODELS) tb/top/tb_top.sv \
	  $(CURDIR)/tb/top/main_dut.cpp $(addprefix $(CURDIR)/,$(TB_COMMON)) $(CURDIR)/tb/top/harness.cpp \
	  $(CURDIR)/tb/top/system_tests.cpp \
	  >$(TB_TOP_DIR)/verilator.log 2>&1 || { tail -n 40 $(TB_TOP_DIR)/verilator.log; echo "tb-top: Verilator build failed"; echo "0 passed, 1 failed"; exit 1; }

tb-top: tb-top-build
	@tb/top/run_tests.sh $(TB_CARD) PASS $(TB_TIMEOUT) $(TB_TOP_CI)

tb-top-full: tb-top-build
	@tb/top/run_tests.sh $(TB_CARD) PASS $(TB_TIMEOUT) $(TB_TOP_CI) $(TB_TOP_LONG)

tb-top-planted: tb-top-build
	@tb/top/run_tests.sh $(TB_CARD) FAIL $(TB_TIMEOUT) $(TB_TOP_PLANTED)

tb-top-rates: tb-top-build
	@tb/top/run_tests.sh $(TB_CARD) PASS $(TB_RATE_TIMEOUT) \
	  rates:+events=$(TB_RATE_EVENTS),+max_sim_us=$(TB_RATE_SIM_US) \
	  rates:+events=$(TB_RATE_EVENTS),+max_sim_us=$(TB_RATE_SIM_US),+seed=2
	@tb/top/run_tests.sh $(TB_CARD) FAIL $(TB_TIMEOUT) rates:+events=40,+rate_margin_percent=-50

# CI runs the card tests in three parts side by side, each part taking every third test. The
# parts share one build, which the first to take the lock makes and the others find up to date.
TB_TOP_PARTS := 1 2 3
tb_top_share = $(foreach index,$(shell seq $(1) $(words $(TB_TOP_PARTS)) $(words $(TB_TOP_CI))),$(word $(index),$(TB_TOP_CI)))

.PHONY: $(addprefix tb-top-,$(TB_TOP_PARTS))
$(addprefix tb-top-,$(TB_TOP_PARTS)): tb-top-%:
	@mkdir -p $(TB_TOP_DIR)
	@flock $(TB_TOP_DIR)/build.lock $(MAKE) --no-print-directory tb-top-build
	@tb/top/run_tests.sh $(TB_CARD) PASS $(TB_TIMEOUT) $(call tb_top_share,$*)

TESTS += tb-loop tb-loop-planted $(addprefix tb-top-,$(TB_TOP_PARTS))
