source [file dirname [info script]]/settings.tcl
set out_dir $::env(LAYOUT_DIR)
set report_dir $out_dir/reports
set prefix [dict get {je_slice slice je_top top} [file tail $out_dir]]
set hold_margin [set ${prefix}_hold_margin]
file mkdir $report_dir
set_thread_count $place_threads

open_routed_stage 6_groute
hook repair
set signal_layers [set ${prefix}_signal_layers]
set_routing_layers -signal $signal_layers -clock [set ${prefix}_clock_layers]
set_extraction_rules_file $extraction_rules
global_route -congestion_report_file $report_dir/congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt -verbose 1

# repair on extracted wires, where the tool can reroute what it changed
hook routed_repair

check_antennas

write_db $out_dir/7_route.odb
write_def $out_dir/7_route.def

extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/7_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/7_route.spef
}
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/route_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
