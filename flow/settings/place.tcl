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

# A chain can run through one clock group after another (the flops behind
# one clock gate, or on the plain clock) inside its band, so that it steps
# between groups only a few times. On the top, chains by location alone step
# between groups on 1,272 of 3,545 steps, and those steps take 1,960 of its
# 2,458 hold cells. Grouped, the top's hold cells fell from 7.4% to 1.6% of
# its cell area, but its hold at FF after detailed routing fell from +12.8 to
# +2.9 ps on the tready ports, so every level keeps the order by location
# for now (record of the south channel's west end).
set scan_group_by_clock_net(bkh_slice) 0
set scan_group_by_clock_net(bkh_comp) 0
set scan_group_by_clock_net(bkh_top) 0

# REPAIR
# scan_en reaches every flop, and the fanout limit gives it a buffer tree.
set max_fanout 24
set setup_margin 10
set repair_rounds 2
