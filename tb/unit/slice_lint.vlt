`verilator_config
lint_off -rule UNUSEDPARAM -file "*/bkh_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/bkh_slice.sv" -match "*scan_in*"
