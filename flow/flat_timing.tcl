source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set view [string tolower $corner]
set slice_dir $::env(SLICE_DIR)
set top_dir $::env(TOP_DIR)
set report_dir $top_dir/reports
file mkdir $report_dir
set_thread_count $place_threads

# both routed netlists, one corner a session as the sign-off times them
read_libraries $corner
read_verilog $slice_dir/final.v
read_verilog $top_dir/final.v
link_design je_top
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# each slice copy takes the slice's own parasitics
read_spef $top_dir/final.spef
set slices [get_cells -filter "ref_name == je_slice" *]
if {[llength $slices] != 6} {
  error "expected 6 slices, found [llength $slices]"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_dir/final.spef
}

# Port budgets here count from the mean arrival over the slice flops too, which is not the
# reference that the top is signed off with, so paths from and to ports are reported apart.
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
report_checks -path_delay max -from $launch -to $capture -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/flat_setup_$view.rpt
report_checks -path_delay min -from $launch -to $capture -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/flat_hold_$view.rpt
report_checks -path_delay min_max -from [all_inputs] -group_path_count 10 -digits 1 > $report_dir/flat_inputs_$view.rpt
report_checks -path_delay min_max -to [all_outputs] -group_path_count 10 -digits 1 > $report_dir/flat_outputs_$view.rpt

# paths between the two clocks
foreach {from to} {clk lite_clk lite_clk clk} {
  report_checks -path_delay min_max -from [get_clocks $from] -to [get_clocks $to] -digits 1 > $report_dir/flat_${from}_to_${to}_$view.rpt
}

puts "flat timing at $corner"
set failed 0
foreach delay {max min} {
  set path [find_timing_paths -path_delay $delay -from $launch -to $capture]
  set slack [get_property [lindex $path 0] slack]
  puts [format "register to register, %s: %.1f ps" [dict get {max setup min hold} $delay] $slack]
  if {$slack < 0} {
    set failed 1
  }
}
if {$failed} {
  error "flat timing misses at $corner"
}
