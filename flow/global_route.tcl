source [file dirname [info script]]/settings.tcl
set out_dir $::env(LAYOUT_DIR)
set report_dir $out_dir/reports
set prefix [dict get {je_slice slice je_top top} [file tail $out_dir]]
set hold_margin [set ${prefix}_hold_margin]
file mkdir $report_dir
set_thread_count $place_threads

open_routed_stage 5_cts
hook repair
set_routing_layers -signal [set ${prefix}_signal_layers] -clock [set ${prefix}_clock_layers]

# first route, judged before any repair
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on routed wire estimates, then route what moved
repair_design_with_test_ports
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
# inputs whose buffer the repair took out get one again
buffer_ports -inputs
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/congestion.rpt

write_db $out_dir/6_groute.odb
write_def $out_dir/6_groute.def

estimate_parasitics -global_routing
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/groute_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/groute_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt
puts "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# detailed routing only from a route that is nearly met
set setup_slack [sta::worst_slack -max]
if {$setup_slack < $global_route_slack_floor} {
  error [format "setup slack %.1f ps at global route is below %.1f ps" $setup_slack $global_route_slack_floor]
}
