source [file dirname [info script]]/settings.tcl
set out_dir $::env(LAYOUT_DIR)
set corner $::env(CORNER)
set_thread_count $place_threads

read_libraries $corner
read_db $out_dir/$::env(ABSTRACT_SOURCE).odb
set ::clock_tree_built 1

# the view leaves out the driving cells, which the model would count into every arc, the clock's too
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# the top sees the slice's pins and supply pins, and every layer up to M6 as blocked
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/je_slice.lef
}

# the routed slice, so the view carries its clock insertion
set view [string tolower $corner]
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/abstract_$view.spef
read_spef $out_dir/abstract_$view.spef
write_timing_model -library_name je_slice_$view -cell_name je_slice $out_dir/je_slice_$view.lib
