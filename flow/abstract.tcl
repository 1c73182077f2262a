source [file dirname [info script]]/settings.tcl
set out_dir $::env(LAYOUT_DIR)
set corner $::env(CORNER)
set_thread_count $place_threads

read_libraries $corner
read_db $out_dir/$::env(ABSTRACT_SOURCE).odb

# the view leaves out the driving cells, which the model would count into every arc, the clock's too
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source $platform_dir/setRC.tcl

# the top sees the slice's pins and supply pins, and every layer up to M6 as blocked
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/je_slice.lef
}

estimate_parasitics -placement
set view [string tolower $corner]
write_timing_model -library_name je_slice_$view -cell_name je_slice $out_dir/je_slice_$view.lib
