source [file dirname [info script]]/settings.tcl
set out_dir $::env(LAYOUT_DIR)
set report_dir $out_dir/reports
set corner $::env(CORNER)
set view [string tolower $corner]

# one corner loaded, on the routed parasitics of the ECO step
read_libraries $corner
read_db $out_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/je_slice_func.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef

report_clock_latency -include_internal_latency > $report_dir/final_latency_$view.rpt
if {$corner eq "SS"} {
  report_clock_skew > $report_dir/final_skew.rpt
}
