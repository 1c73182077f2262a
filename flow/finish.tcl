source [file dirname [info script]]/settings.tcl
set out_dir $::env(LAYOUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $place_threads

# the top finishes from the stage that trims its lite_clk delay chain
open_routed_stage [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "7_route"}]

# fill every gap in the rows, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose

# Port nets take their port's name, because the netlist names them so and the SPEF would then
# miss the nets behind the edge buffers that took the old name.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set other [$block findNet [$bterm getName]]
  if {$other ne "NULL"} {
    $other rename [regsub -all {[\[\]]} [$bterm getName] _]core
  }
  $net rename [$bterm getName]
}

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# one set of extraction rules serves both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/final.spef
}
report_clock_skew > $report_dir/final_skew.rpt
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -include_internal_latency > $report_dir/final_latency_$corner.rpt
  report_checks -scenes $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
