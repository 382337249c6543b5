# GLOBAL PLACEMENT
set place_density(bkh_slice) 0.60
set place_density(bkh_comp) 0.65
set place_density(bkh_top) 0.55

# SCAN CHAINS
# Each clock domain's chains and the scan_in bits they start from. The
# partitions use all their bits; the top's own chains take the bits that no
# partition uses, core chains first.
set top_core_chains 8
set top_apb_chains 2

# REPAIR
# scan_en reaches every flop, and the fanout limit gives it a buffer tree.
set max_fanout 24
set setup_margin 10
set repair_rounds 2
