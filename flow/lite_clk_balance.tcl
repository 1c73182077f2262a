source [file dirname [info script]]/settings.tcl
set out_dir $::env(LAYOUT_DIR)
set balance_dir $out_dir/balance
set corner $::env(CORNER)
set step $::env(BALANCE_STEP)
file mkdir $balance_dir
set_thread_count $place_threads

# one corner a session, as the sign-off times them
read_libraries $corner
read_liberty $::env(SLICE_VIEW_DIR)/je_slice_[string tolower $corner].lib
read_db $out_dir/$::env(BALANCE_SOURCE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# the swaps leave the wiring, so the routed parasitics serve every step
read_spef $out_dir/$::env(BALANCE_SPEF).spef

proc latest_sink {clock_name} {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock_name] -include_internal_latency -digits 2
  set text [sta::redirect_string_end]
  set rise 0
  foreach line [split $text \n] {
    if {[string match "rise -> rise*" [string trim $line]]} {
      set rise 1
    } elseif {$rise && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
      return $late
    }
  }
  error "no rise latency of $clock_name"
}

# pin shapes of a master, to show that a swap leaves the wiring as it is
proc master_pins {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set block [ord::get_db_block]
set chain {}
foreach inst [$block getInsts] {
  if {[string match lite_clk_delay* [$inst getName]]} {
    lappend chain $inst
  }
}
if {[llength $chain] == 0} {
  error "no lite_clk delay buffers in $::env(BALANCE_SOURCE).odb"
}
set chain [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $chain]

# Apply: swap the threshold voltage of chain buffers, chosen from the per-buffer delays of both
# corners' sessions, so that the larger of the two gaps is least. The swaps keep footprint and pins,
# so the routed wiring and its parasitics stand.
if {$step eq "apply"} {
  set deltas {}
  set gaps {}
  foreach measured {ss ff} {
    set in [open $balance_dir/before_$measured.txt]
    foreach line [split [read $in] \n] {
      switch -- [lindex $line 0] {
        lite_clk { set lite_time [lindex $line 1] }
        clk { set clk_time [lindex $line 1] }
        swap { dict set deltas [lindex $line 1] [lindex $line 2] $measured [lindex $line 3] }
      }
    }
    close $in
    dict set gaps $measured [expr {$lite_time - $clk_time}]
  }

  # R on the first buffers of the chain and L on the next ones, every count of each tried
  set names [lsort [dict keys $deltas]]
  set best {}
  for {set slow 0} {$slow <= [llength $names]} {incr slow} {
    for {set fast 0} {$slow + $fast <= [llength $names]} {incr fast} {
      set choice {}
      set shift {ss 0.0 ff 0.0}
      foreach name $names {
        set vt [expr {[llength $choice] < $slow ? "R" : ([llength $choice] < $slow + $fast ? "L" : "SL")}]
        set master [lindex [dict keys [dict get $deltas $name]] 0]
        regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_$vt master
        foreach measured {ss ff} {
          dict set shift $measured [expr {[dict get $shift $measured] + [dict get $deltas $name $master $measured]}]
        }
        lappend choice [list $name $master]
      }
      set worst 0.0
      foreach measured {ss ff} {
        set worst [expr {max($worst, abs([dict get $gaps $measured] + [dict get $shift $measured]))}]
      }
      if {$best eq "" || $worst < [lindex $best 0] - 0.01} {
        set best [list $worst $slow $fast $shift $choice]
      }
    }
  }
  lassign $best worst slow fast shift choice
  puts [format "apply: %d buffers to RVT and %d to LVT, predicted lite_clk minus clk %.2f ps at SS and %.2f ps at FF" \
    $slow $fast [expr {[dict get $gaps ss] + [dict get $shift ss]}] [expr {[dict get $gaps ff] + [dict get $shift ff]}]]

  set db [ord::get_db]
  set out [open $balance_dir/swaps.txt w]
  foreach item $choice {
    lassign $item name master_name
    set inst [$block findInst $name]
    set old [$inst getMaster]
    set new [$db findMaster $master_name]
    if {[$old getName] eq $master_name} {
      continue
    }
    if {[master_pins $old] ne [master_pins $new] || [$old getWidth] != [$new getWidth]} {
      error "$master_name differs from [$old getName] in footprint or pins"
    }
    $inst swapMaster $new
    puts $out "$name [$old getName] $master_name"
  }
  close $out
  write_db $out_dir/7_balance.odb
}

set lite_latest [latest_sink lite_clk]
set clk_latest [latest_sink clk]
set out [open $balance_dir/${step}_[string tolower $corner].txt w]
puts $out "corner $corner"
puts $out "lite_clk $lite_latest"
puts $out "clk $clk_latest"
puts [format "%s %s: latest lite_clk sink %.2f ps, latest clk sink %.2f ps, lite_clk minus clk %.2f ps" \
  $step $corner $lite_latest $clk_latest [expr {$lite_latest - $clk_latest}]]

# The delay of each buffer in each threshold voltage, as the change of the latest lite_clk sink when
# that buffer alone is swapped.
if {$step eq "before"} {
  set db [ord::get_db]
  foreach inst $chain {
    set master [$inst getMaster]
    regexp {^(.*_ASAP7_75t_)\w+$} [$master getName] -> base
    foreach vt {SL L R} {
      set other [$db findMaster $base$vt]
      if {$other eq "NULL"} {
        error "no master $base$vt"
      }
      $inst swapMaster $other
      set delta [expr {[latest_sink lite_clk] - $lite_latest}]
      $inst swapMaster $master
      puts $out "swap [$inst getName] $base$vt $delta"
    }
  }
}
close $out

# the stage's report, once both corners are measured after the swaps
if {$step eq "after" && $corner eq "FF"} {
  set table {}
  foreach measured {before after} {
    foreach view {ss ff} {
      set in [open $balance_dir/${measured}_$view.txt]
      foreach line [split [read $in] \n] {
        if {[lindex $line 0] in {lite_clk clk}} {
          dict set table $measured $view [lindex $line 0] [lindex $line 1]
        }
      }
      close $in
    }
  }
  set in [open $balance_dir/swaps.txt]
  set swaps [string trim [read $in]]
  close $in

  # the swaps leave every wire as detailed routing left it, so its violation count stands
  set route_drc $out_dir/reports/route_drc.rpt
  if {![file exists $route_drc]} {
    error "no router violation report $route_drc"
  }
  set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $route_drc]]]

  set out [open $balance_dir/report.txt w]
  puts $out "lite_clk delay chain balanced on the routed top, one corner a session, routed parasitics"
  puts $out [format "%-8s %-6s %12s %12s %14s" step corner lite_clk_ps clk_ps difference_ps]
  foreach measured {before after} {
    foreach view {ss ff} {
      set lite [dict get $table $measured $view lite_clk]
      set clock [dict get $table $measured $view clk]
      puts $out [format "%-8s %-6s %12.2f %12.2f %14.2f" $measured $view $lite $clock [expr {$lite - $clock}]]
    }
  }
  puts $out "threshold voltage swaps, footprint and pins unchanged: [llength [split $swaps \n]]"
  puts $out $swaps
  puts $out "router violations: $violations"
  close $out
  if {$violations > 0} {
    error "$violations router violations in $route_drc"
  }
}
