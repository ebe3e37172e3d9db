`verilator_config
// Scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/hrb_bank.sv" -match "*scan_in*"
