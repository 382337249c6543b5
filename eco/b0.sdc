# B0 TARGETS
# Read after each level's A0 constraints, in both modes.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
