# A data transition limit that no routed net meets
set_max_transition 5 [current_design]
