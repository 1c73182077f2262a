source [file dirname [info script]]/settings.tcl
set out_dir $::env(LAYOUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $place_threads

read_libraries
read_db $out_dir/3_pdn.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $slice_signal_layers -clock $slice_clock_layers

# room for hold buffers beside the macro pins, kept while the cells spread
# The strips go before legalization, which rejects the fixed taps under them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_start [expr {round($macro_halo * $dbu)}]
set strip_end [expr {round(($macro_halo + $hold_buffer_strip) * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set strip [odb::dbBlockage_create $block [expr {[$box xMax] + $strip_start}] [$box yMin] [expr {[$box xMax] + $strip_end}] [$box yMax]]
  } else {
    set strip [odb::dbBlockage_create $block [expr {[$box xMin] - $strip_end}] [$box yMin] [expr {[$box xMin] - $strip_start}] [$box yMax]]
  }
  $strip setMaxDensity $hold_buffer_density
  lappend strips $strip
}

# first placement, then chains by location and pins next to their cells
global_placement -timing_driven -density $place_density
set scan_chains $slice_scan_chains
source [file dirname [info script]]/scan_stitch.tcl
place_pins -hor_layers M4 -ver_layers $slice_pin_layer -corner_avoidance 2
global_placement -incremental -timing_driven -density $place_density
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}

# electrical and setup repair, then legal rows
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def

# placed timing, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
