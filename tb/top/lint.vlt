`verilator_config
// The design, the primitive models and the SRAM model are linted by their own targets.
lint_off -file "*rtl/*"
lint_off -file "*tb/ecp5/*"
lint_off -file "*tb/models/*"
// The board delay model is the detector testbench's own, waived here as the SRAM model is.
lint_off -file "*tb/detector/sram_board.sv"
// Delays computed at run time and blocking assignments are the testbench's way of work.
lint_off -rule ZERODLY -file "*tb/top/*"
lint_off -rule BLKSEQ -file "*tb/top/*"
lint_off -rule INITIALDLY -file "*tb/top/*"
// Schedule fields are parsed whole and pins that carry nothing to check are left open.
lint_off -rule UNUSEDSIGNAL -file "*tb/top/*"
