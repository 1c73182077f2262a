# clock, scan enable and scan links of the new flops, and hold on the new paths

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# the layout's net at the root of a new flop's clock: the clock port, or a clock gate's output
proc clock_source_net {register} {
  set net [dict get $::netlist_pins(new,$register) CLK]
  lassign $::netlist_driver(new,$net) inst pin
  set block [ord::get_db_block]
  if {$inst eq ""} {
    return [[$block findBTerm $pin] getNet]
  }
  if {![string match ICG* $::netlist_cell(new,$inst)]} {
    error "$register is clocked by $inst, which is no clock gate"
  }
  set gate [$block findInst $inst]
  if {$gate eq "NULL"} {
    error "$register is clocked by the new clock gate $inst, and the change may add no tree"
  }
  return [[$gate findITerm GCLK] getNet]
}

# leaf nets of the tree below a root, through its buffers and not through clock gates
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[is_flop $inst] && [[$load getMTerm] getName] eq "CLK"} {
        incr sinks
      } elseif {[cell_kind [[$inst getMaster] getName]] eq "buffer"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf {flop leaves} {
  set here [inst_center $flop]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    foreach load [$leaf getITerms] {
      if {[$load isInputSignal] && [is_flop [$load getInst]] && [$load getInst] ne $flop} {
        set gap [distance $here [inst_center [$load getInst]]]
        if {$gap < $best_distance} {
          set best $leaf
          set best_distance $gap
        }
      }
    }
  }
  return [list $best $best_distance]
}

proc attach_clocks {flops} {
  foreach flop $flops {
    set leaves [clock_leaves [clock_source_net [$flop getName]]]
    lassign [nearest_leaf $flop $leaves] leaf gap
    if {$leaf eq ""} {
      error "no clock leaf for [$flop getName]"
    }
    connect_pin [$flop findITerm CLK] $leaf
    puts [format "clock of %s: %s, %.1f um to its nearest sink" [$flop getName] [$leaf getName] [expr {$gap / 1000.0}]]
  }
}

proc attach_scan_enables {flops} {
  set scan_flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SE] ne "NULL" && [is_flop $inst] && $inst ni $flops} {
      lappend scan_flops $inst
    }
  }
  foreach flop $flops {
    set here [inst_center $flop]
    set best ""
    set best_distance 1e18
    foreach other $scan_flops {
      set gap [distance $here [inst_center $other]]
      if {$gap < $best_distance} {
        set best $other
        set best_distance $gap
      }
    }
    connect_pin [$flop findITerm SE] [[$best findITerm SE] getNet]
  }
}

# the scan_in port behind a chain's first link
proc chain_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver_iterm $net]
    if {$driver eq "" || [cell_kind [[[$driver getInst] getMaster] getName]] ne "buffer"} {
      error "scan chain head on [$net getName] leads to no scan_in port"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# chains as stitched, each from its scan_in port
proc read_chains {} {
  set successor [dict create]
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [[$inst getMaster] isBlock] || [$si getNet] eq "NULL"} {
      continue
    }
    lassign [scan_source [$si getNet] $si] previous
    if {$previous eq ""} {
      lappend heads $inst
    } else {
      dict set successor $previous $inst
    }
  }
  set chains [dict create]
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $successor [lindex $chain end]]} {
      lappend chain [dict get $successor [lindex $chain end]]
    }
    dict set chains [chain_port [[$head findITerm SI] getNet]] $chain
  }
  return $chains
}

# New flops are dealt one by one to the shortest chain, and each goes in ahead of the chain's
# flop where it lengthens the chain least, preferring a flop on its own clock leaf.
proc join_scan_chains {flops} {
  set chains [read_chains]
  set ports [lsort -dictionary [dict keys $chains]]
  puts "scan chains before: [lmap port $ports {llength [dict get $chains $port]}]"
  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    set shortest [lindex $ports 0]
    foreach port $ports {
      if {[llength [dict get $chains $port]] < [llength [dict get $chains $shortest]]} {
        set shortest $port
      }
    }
    set chain [dict get $chains $shortest]
    set here [inst_center $flop]
    set leaf [[$flop findITerm CLK] getNet]
    set best -1
    set best_cost 1e18
    for {set position 0} {$position < [llength $chain]} {incr position} {
      set next [lindex $chain $position]
      set next_point [inst_center $next]
      if {$position == 0} {
        set cost [distance $here $next_point]
      } else {
        set previous_point [inst_center [lindex $chain $position-1]]
        set cost [expr {[distance $previous_point $here] + [distance $here $next_point] - [distance $previous_point $next_point]}]
      }
      if {[[$next findITerm CLK] getNet] ne $leaf} {
        set cost [expr {$cost + 50000}]
      }
      if {$cost < $best_cost} {
        set best $position
        set best_cost $cost
      }
    }
    set next [lindex $chain $best]
    set link [[$next findITerm SI] getNet]
    connect_pin [$flop findITerm SI] $link
    connect_pin [$next findITerm SI] [pin_net $flop QN]
    lappend ::hold_pins [$flop findITerm SI] [$next findITerm SI]
    dict set chains $shortest [linsert $chain $best $flop]
    puts [format "scan: %s into chain %s ahead of %s" [$flop getName] $shortest [$next getName]]
  }
  puts "scan chains after: [lmap port $ports {llength [dict get $chains $port]}]"
}

# Hold on the new paths is mended with delay buffers in front of the endpoints that miss,
# as long as setup keeps room for another buffer. No other path is repaired.
proc repair_new_hold {pins margin setup_room rounds} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set missed 0
    foreach iterm $pins {
      set pin [sta::db_to_sta_pin $iterm]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $margin} {
        continue
      }
      incr missed
      if {$setup < $setup_room} {
        puts [format "hold: %s misses by %.1f ps, with %.1f ps of setup left, no buffer" [get_full_name $pin] [expr {$margin - $hold}] $setup]
        continue
      }
      lassign [iterm_point $iterm] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set inserted [insert_buffer -buffer_cell $::eco_hold_cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_${::eco_step}_hold -net_name eco_${::eco_step}_hold_net]
      set buffer [[ord::get_db_block] findInst [get_full_name $inserted]]
      incr added
      lappend ::added_cells $buffer
      foreach buffer_pin [$buffer getITerms] {
        touch [$buffer_pin getNet]
      }
    }
    if {$missed == 0 || $round + 1 == $rounds} {
      break
    }
    estimate_parasitics -placement
  }
  return $added
}

# new cells to legal sites, every other cell held where it stands
proc place_new_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::added_cells} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Every net whose pins changed loses its wires and is routed again, within the incremental
# session that global_route -start_incremental opened before the edits.
proc route_touched_nets {} {
  set block [ord::get_db_block]
  foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted_nets $name 1
  }
  set ::touched_nets [dict create]
  global_route -end_incremental -congestion_report_file $::report_dir/eco_congestion.rpt
  lassign [split $::slice_signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::report_dir/eco_drc.rpt -verbose 1
}

# the router's report of what it left, one entry a violation
proc router_violations {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set violations [regexp -all -line {^\s*violation type} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "$path holds no violation entry that can be read"
  }
  return $violations
}

# drivers of the nets that break the slew limit, from the timer's report
proc slew_violating_drivers {path} {
  report_check_types -max_slew -violators > $path
  set block [ord::get_db_block]
  set drivers [dict create]
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)/([^/\s]+)\s} $line -> inst_name pin]} {
      error "$path: slew line that names no pin: $line"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$path: no instance $inst_name"
    }
    set driver [net_driver_iterm [[$inst findITerm $pin] getNet]]
    if {$driver eq ""} {
      error "$path: the net at $inst_name/$pin has no cell driver"
    }
    dict set drivers [[$driver getInst] getName] 1
  }
  return [dict keys $drivers]
}

# The next drive of the same family and threshold voltage, which has the same pins. The cell may
# move to fit, and its nets are routed again.
proc upsize_driver {name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> family drive fast vt]} {
    error "no drive in the name of $master, the driver of a net over the slew limit"
  }
  set current [string map {p .} $drive]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set candidate_name [$candidate getName]
      if {![regexp "^${family}x(\[0-9p\]+)f?_ASAP7_75t_${vt}\$" $candidate_name -> size]} {
        continue
      }
      set skip 0
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $candidate_name]} {
          set skip 1
        }
      }
      set size [string map {p .} $size]
      if {!$skip && $size > $current && ($best eq "" || $size < [lindex $best 0])} {
        set best [list $size $candidate]
      }
    }
  }
  if {$best eq ""} {
    error "no stronger $family than $master for $name"
  }
  $inst swapMaster [lindex $best 1]
  puts "slew: $name from $master to [[lindex $best 1] getName]"
  lappend ::added_cells $inst
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
