source [file join [file dirname [info script]] .. flow common.tcl]

# Until a level is routed, flat timing and the scan shift simulation take its
# placed database, with parasitics estimated from placement. No constraints
# are read, because case analysis would leave the scan nets without
# parasitics in the other mode.
set checks_out $::env(CHECKS_OUT)
file mkdir $checks_out
read_libraries
read_db $::env(CHECKS_DB)
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $checks_out/$level.spef
write_verilog $checks_out/$level.v
