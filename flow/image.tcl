source [file join [file dirname [info script]] common.tcl]

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# PICTURE
# Cells and macros over the die, without names, and with the layers that
# FLOW_IMAGE_LAYERS names (none for a placed level). Standard cells are drawn
# only where a row is at least a pixel high.
set shown {}
if {[info exists ::env(FLOW_IMAGE_LAYERS)]} {
  set shown $::env(FLOW_IMAGE_LAYERS)
}
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[lsearch $shown $layer] < 0} {
    lappend hidden -display_option [list Layers/$layer false]
  }
}
lappend hidden -display_option {Misc/Instances/Names false}
save_image -width $::env(FLOW_IMAGE_WIDTH) {*}$hidden $::env(FLOW_IMAGE)
