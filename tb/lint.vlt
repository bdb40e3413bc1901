`verilator_config
// The kit's memory model leaves its delay-select input unread.
lint_off -rule UNUSEDSIGNAL -file "*/sg13g2_sram/verilog/*"
