# Stream register slice and holding register

STREAM_DIR := $(BUILD)/stream
STREAM_RTL := rtl/top/stream_slice.sv rtl/top/stream_hold.sv
STREAM_TB := tb/unit/lib/tb_stream_register.sv

.PHONY: stream-test

# Build the testbench of one unit: name, HOLD, sources
define stream_build
	@echo "stream-test: building $(1)"
	@mkdir -p $(dir $(STREAM_DIR)/$(1))
	@iverilog -g2012 -P tb_stream_register.HOLD=$(2) -o $(STREAM_DIR)/$(1).vvp $(3) $(STREAM_TB) \
	  > $(STREAM_DIR)/$(1)-build.log 2>&1 || \
	  { cat $(STREAM_DIR)/$(1)-build.log; echo "stream-test: FAIL build of $(1)"; exit 1; }
endef

# Run one testbench, show its log, and pass only on a zero exit and a PASS line
define stream_run
	@echo "stream-test: running $(1)"
	@timeout 60 vvp -n $(STREAM_DIR)/$(1).vvp > $(STREAM_DIR)/$(1).log 2>&1; status=$$?; \
	  cat $(STREAM_DIR)/$(1).log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(STREAM_DIR)/$(1).log; then echo "stream-test: FAIL $(1)"; exit 1; fi
endef

# Plant a fault in a copy of one unit: name, HOLD, unit, sed expression, expected message.
# The testbench must fail on it with that message, so a crash or a time-out does not count.
define stream_plant
	@echo "stream-test: planting $(1) in $(3)"
	@mkdir -p $(STREAM_DIR)/$(1)
	@sed '$(4)' rtl/top/$(3).sv > $(STREAM_DIR)/$(1)/$(3).sv
	@if cmp -s rtl/top/$(3).sv $(STREAM_DIR)/$(1)/$(3).sv; then echo "stream-test: FAIL $(1) was not planted"; exit 1; fi
	$(call stream_build,$(1)/tb,$(2),$(STREAM_DIR)/$(1)/$(3).sv $(filter-out rtl/top/$(3).sv,$(STREAM_RTL)))
	@timeout 60 vvp -n $(STREAM_DIR)/$(1)/tb.vvp > $(STREAM_DIR)/$(1)/tb.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || grep -q '^PASS' $(STREAM_DIR)/$(1)/tb.log; then \
	    tail -n 12 $(STREAM_DIR)/$(1)/tb.log; echo "stream-test: FAIL $(1) passed the testbench"; exit 1; \
	  elif ! grep -q '^FAIL.*$(5)' $(STREAM_DIR)/$(1)/tb.log; then \
	    tail -n 12 $(STREAM_DIR)/$(1)/tb.log; echo "stream-test: FAIL $(1) failed without the message '$(5)'"; exit 1; \
	  else grep -m 1 '^FAIL.*$(5)' $(STREAM_DIR)/$(1)/tb.log; grep '^FAIL.*errors$$' $(STREAM_DIR)/$(1)/tb.log; \
	    echo "stream-test: $(1) caught"; fi
endef

# Both units on the committed RTL, then one planted fault after another
stream-test:
	@mkdir -p $(STREAM_DIR)
	$(call stream_build,slice,0,$(STREAM_RTL))
	$(call stream_run,slice)
	$(call stream_build,hold,1,$(STREAM_RTL))
	$(call stream_run,hold)
	$(call stream_plant,slice-skid-lost,0,stream_slice,s/skid_valid <= 1.b1;/skid_valid <= skid_valid;/,delivered word)
	$(call stream_plant,slice-ready-path,0,stream_slice,s/assign in_ready = !skid_valid;/assign in_ready = !skid_valid \&\& (out_ready || !out_valid || !in_valid);/,in_ready moves)
	$(call stream_plant,slice-half-rate,0,stream_slice,s/= !skid_valid;/= !skid_valid \&\& !out_valid;/;s/<= in_valid;/<= in_valid \&\& in_ready;/;s/(in_valid && !skid_valid)/(in_valid \&\& in_ready)/,rate of)
	$(call stream_plant,hold-take-full,1,stream_hold,s/if (!out_valid) out_data <= in_data;/if (in_valid) out_data <= in_data;/,withdrawn or changed)
	$(call stream_plant,hold-no-reset,1,stream_hold,s/if (rst) out_valid <= 1.b0;/if (rst) out_valid <= out_valid;/,after the reset edge)
	@echo "stream-test: PASS"

TESTS += stream-test
