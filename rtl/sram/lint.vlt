`verilator_config
// Levels, aborts and the message FIFO's ready are left open where the buffer has no use for them
lint_off -rule PINCONNECTEMPTY -file "*rtl/sram/*"

// Settings are narrower than the register word
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram/sram_core.sv" -match "*reg_write_data*"

// The readout keeps a whole descriptor but sends only part of it
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram/sram_core.sv" -match "*readout_descriptor*"

// The buffer's own package is read by every lint of the card, which uses none of it
lint_off -rule UNUSEDPARAM -file "*rtl/sram/sram_pkg.sv"

// The engine never executes the empty operation, so its flag is not tested
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram/sram_core.sv" -match "*'op_is'*"
