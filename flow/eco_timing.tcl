source [file dirname [info script]]/settings.tcl
set out_dir $::env(LAYOUT_DIR)
set report_dir $out_dir/reports
set corner $::env(CORNER)
set mode $::env(MODE)

# one corner loaded, as the sign-off times it, on the routed parasitics
read_libraries $corner
read_db $out_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/je_slice_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef

set name [string tolower ${mode}_$corner]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/eco_setup_$name.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/eco_hold_$name.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_$name.rpt

set report [open $report_dir/eco.rpt a]
puts $report [format "setup %s %s: %.1f ps" $mode $corner [sta::worst_slack -max]]
puts $report [format "hold %s %s: %.1f ps" $mode $corner [sta::worst_slack -min]]
close $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
