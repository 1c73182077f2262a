source [file dirname [info script]]/settings.tcl

read_physical_libraries
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(PICTURE_DEF)

# cells and macros, with the supply straps hidden, and a routed layout's signal wires
set hidden {}
if {[info exists ::env(PICTURE_ROUTED)]} {
  foreach nets {Power Ground} {
    lappend hidden -display_option [list Nets/$nets false]
  }
} else {
  foreach layer {M5 M6 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE)
