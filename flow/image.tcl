source [file join [file dirname [info script]] common.tcl]

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# PICTURE
# Cells and macros over the die, without the supply and signal wiring.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $::env(FLOW_IMAGE_WIDTH) {*}$hidden $::env(FLOW_IMAGE)
