`verilator_config

// tlast and tuser do not segment the input stream
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/bkh_top.sv" -match "*s_pix_tlast*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/bkh_top.sv" -match "*s_pix_tuser*"

// The top's own chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/bkh_top.sv" -match "*scan_in*"

// Sizes used by the partitions only
lint_off -rule UNUSEDPARAM -file "*/rtl/common/bkh_pkg.sv"

// Synchronized resets also clear the synchronizers asynchronously
lint_off -rule SYNCASYNCNET -file "*/rtl/common/bkh_reset_sync.sv"

// Partition models of the unit test
lint_off -file "*/tb/unit/top_*"
