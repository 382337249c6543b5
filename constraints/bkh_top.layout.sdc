# FROZEN LAYOUT
# The top's layout stages and its ECOs read this after the constraints of their mode. The layout was made with these paths unbounded and stays as it was, since its timing-driven placement weights nets by slack; sign-off and the hand-off views bound them on it.
set_false_path -from [get_ports apb_rst_n] -to [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
