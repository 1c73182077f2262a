source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set slice_dir $::env(SLICE_DIR)
set top_dir $::env(TOP_DIR)
set report_dir $::env(FLAT_DIR)
file mkdir $report_dir

# both routed netlists, one corner and one mode a session as the sign-off times them
read_libraries $corner
read_verilog $slice_dir/final.v
read_verilog $top_dir/final.v
link_design je_top

# each slice copy takes the slice's own parasitics
read_spef $top_dir/final.spef
set slices [get_cells -filter "ref_name == je_slice" *]
if {[llength $slices] != 6} {
  error "expected 6 slices, found [llength $slices]"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_dir/final.spef
}

# The SDC sets the port budgets from the mean clock arrival, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Port budgets here count from the mean arrival over the slice flops too, which is not the
# reference that the top is signed off with, so paths from and to ports are grouped and
# reported apart. The clock groups then hold the paths between registers and macros.
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
set clock_groups {clk lite_clk}

set stem flat_${mode}_[string tolower $corner]
foreach {delay check} {max setup min hold} {
  set report $report_dir/${stem}_$check.rpt
  file delete $report
  foreach group $clock_groups {
    report_checks -path_delay $delay -path_group $group -group_path_count 10 -sort_by_slack -digits 1 >> $report
  }
}
file delete $report_dir/${stem}_ports.rpt
foreach group {inputs outputs} {
  report_checks -path_delay min_max -path_group $group -group_path_count 10 -sort_by_slack -digits 1 >> $report_dir/${stem}_ports.rpt
}

# worst slack, total negative slack, failing and counted endpoints, one path an endpoint
proc path_figures {delay groups {all 0} args} {
  set worst ""
  set total 0.0
  set failing 0
  set count 0
  set limit [expr {$all ? {} : {-slack_max 0}}]
  foreach group $groups {
    set first [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1 {*}$args]
    foreach path $first {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    foreach path [find_timing_paths -path_delay $delay -path_group $group -group_path_count 10000000 \
                    -endpoint_path_count 1 {*}$limit {*}$args] {
      set slack [get_property $path slack]
      incr count
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  return [list $worst $total $failing $count]
}

proc ps {value} {
  return [expr {$value eq "" ? "none" : [format %+.1f $value]}]
}

set failed 0
lassign [path_figures max $clock_groups] setup_worst setup_total setup_failing
lassign [path_figures min $clock_groups] hold_worst hold_total hold_failing
if {$setup_worst eq "" || $hold_worst eq "" || $setup_worst < 0 || $hold_worst < 0} {
  set failed 1
}
set lines [list [format "flat timing %s %s: setup WNS %s ps, TNS %.1f ps (%d endpoints), hold worst %s ps, TNS %.1f ps (%d endpoints), %s" \
  $mode $corner [ps $setup_worst] $setup_total $setup_failing [ps $hold_worst] $hold_total $hold_failing \
  [expr {$failed ? "FAIL" : "pass"}]]]

# every path between the two clocks, one an endpoint, in both directions
foreach {from to} {clk lite_clk lite_clk clk} {
  set report $report_dir/${stem}_${from}_to_$to.rpt
  set selection [list -path_group $to -from [get_clocks $from] -to [get_clocks $to]]
  report_checks -path_delay min_max {*}$selection -group_path_count 10000000 -endpoint_path_count 1 \
    -format end -digits 1 > $report
  report_checks -path_delay min_max {*}$selection -group_path_count 5 -sort_by_slack -digits 1 >> $report
  lassign [path_figures max $to 1 -from [get_clocks $from] -to [get_clocks $to]] setup_worst setup_total setup_failing setup_count
  lassign [path_figures min $to 1 -from [get_clocks $from] -to [get_clocks $to]] hold_worst hold_total hold_failing hold_count
  # The functional mode has register paths both ways, so none found means the constraints went wrong.
  set crossing_failed [expr {$setup_failing + $hold_failing > 0 || ($mode eq "func" && ($setup_count == 0 || $hold_count == 0))}]
  if {$crossing_failed} {
    set failed 1
  }
  lappend lines [format "flat timing %s %s, %s to %s: %d setup paths, worst %s ps, %d hold paths, worst %s ps, %s" \
    $mode $corner $from $to $setup_count [ps $setup_worst] $hold_count [ps $hold_worst] \
    [expr {$crossing_failed ? "FAIL" : "pass"}]]
}

# paths across the slice boundary, for information, since the slice ports take half a period each side
set slice_inputs {}
set slice_outputs {}
foreach pin [get_pins -of_objects $slices] {
  if {[get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]]} {
    lappend slice_inputs $pin
  } elseif {[get_property $pin direction] eq "output"} {
    lappend slice_outputs $pin
  }
}
# from register to register, because the top's own ports have budgets of their own
set registers [all_registers -clock_pins]
set register_inputs [all_registers -data_pins]
set boundary_figures {}
foreach {direction through} [list into $slice_inputs out_of $slice_outputs] {
  foreach {delay check} {max setup min hold} {
    set slack ""
    foreach path [find_timing_paths -path_delay $delay -from $registers -through $through -to $register_inputs -group_path_count 1] {
      set path_slack [get_property $path slack]
      if {$slack eq "" || $path_slack < $slack} {
        set slack $path_slack
      }
    }
    lappend boundary_figures "$direction $check [ps $slack] ps"
  }
}
file delete $report_dir/${stem}_slice_boundary.rpt
foreach through [list $slice_inputs $slice_outputs] {
  report_checks -path_delay min_max -from $registers -through $through -to $register_inputs -group_path_count 5 -digits 1 >> $report_dir/${stem}_slice_boundary.rpt
}
lappend lines "flat timing $mode $corner, across the slice boundary: [join $boundary_figures {, }]"

# the five worst paths of each check, where they start and end
foreach {delay check} {max setup min hold} {
  set rank 0
  foreach path [find_timing_paths -path_delay $delay -path_group $clock_groups -group_path_count 5 -sort_by_slack] {
    if {[incr rank] > 5} {
      break
    }
    lappend lines [format "flat worst %s %s %s %d: %s ps from %s to %s" $mode $corner $check $rank \
      [ps [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# ports, for information
set port_figures {}
foreach group {inputs outputs} {
  foreach {delay check} {max setup min hold} {
    lappend port_figures "$group $check [ps [lindex [path_figures $delay $group] 0]] ps"
  }
}
lappend lines "flat timing $mode $corner, ports apart: [join $port_figures {, }]"

foreach line $lines {
  puts $line
}
if {$failed} {
  exit 1
}
