set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Kit cells first, since the first library sets the time unit.
foreach lib $env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef {*}$env(SYNTH_LEFS)

# Weak drives as the platform bars them, latches, falling-edge flops, and the flop with a Q output, which has no scan twin.
# Scan flops come in after the floorplan, and clock gates only where the RTL places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# DESIGN
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$env(SYNTH_FILES)

# Registers keep their RTL names and true polarity, so that the equivalence and RTL checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Port budgets count from the registers' mean clock arrival, so ports gain no clock tree depth.
set_layout_estimate -figures {latency 0}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_checks -path_count 5 -from [all_inputs] > $out/paths_in.txt
report_checks -path_count 5 -to [all_outputs] > $out/paths_out.txt
report_check_types -max_slew -max_capacitance > $out/electrical.txt
write_netlist $out/$top.v
