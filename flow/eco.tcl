source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan_order.tcl
source [file dirname [info script]]/eco_cones.tcl
source [file dirname [info script]]/eco_carry.tcl
source [file dirname [info script]]/eco_links.tcl
set out_dir $::env(LAYOUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set eco_dir $::env(ECO_DIR)
set eco_step [file tail $eco_dir]
set eco_count 0
# the hold buffer of the base's repair, which goes in only where setup keeps room for about three
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_setup_room 60
set touched_nets [dict create]
set added_cells {}
set removed_cells {}
set new_registers {}
set hold_pins {}
set rerouted_nets [dict create]
set reused_nets 0

# routed database of the step before, timed as the sign-off times it
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $slice_signal_layers -clock $slice_clock_layers
set block [ord::get_db_block]

# every cell as it stands, fill aside, for the count of what the step changed
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

# what the new netlist changes
read_gate_netlist old $::env(OLD_NETLIST)
read_gate_netlist new $::env(NEW_NETLIST)
set changes [compare_netlists]
write_verilog $out_dir/eco_start.v
read_gate_netlist layout $out_dir/eco_start.v
index_layout_nets layout
set endpoints {}
foreach endpoint [dict get $changes endpoints] {
  set before [endpoint_net old $endpoint]
  if {$before eq "" || [net_value old $before] != [net_value new [endpoint_net new $endpoint]]} {
    lappend endpoints $endpoint
  }
}
puts "endpoints of unlike structure: [llength [dict get $changes endpoints]], of unlike value: [llength $endpoints]"
if {[llength [dict get $changes removed_registers]]} {
  error "registers removed by the change, which the step does not take out: [lrange [dict get $changes removed_registers] 0 9]"
}

# the change's own checks
source $eco_dir/layout.tcl

remove_fillers
global_route -start_incremental

# new registers first, so that the cones can reach them
foreach inst [dict get $changes new_registers] {
  new_register $inst
}
set old_nets {}
foreach endpoint $endpoints {
  lassign $endpoint inst pin
  if {$inst eq ""} {
    set port_net [[$block findBTerm $pin] getNet]
    set driver [net_driver_iterm $port_net]
    if {$driver ne "" && [cell_kind [[[$driver getInst] getMaster] getName]] eq "buffer" && [llength [$port_net getITerms]] == 1} {
      set iterm [[$driver getInst] findITerm A]
    } else {
      error "output $pin has no port buffer"
    }
  } else {
    set db_inst [$block findInst $inst]
    if {$db_inst eq "NULL"} {
      error "endpoint $inst is not in the layout"
    }
    if {$pin eq "CLK"} {
      if {$db_inst ni $new_registers} {
        error "the change moves $inst to another clock"
      }
      continue
    }
    set iterm [$db_inst findITerm $pin]
  }
  set net [carried_net [endpoint_net new $endpoint]]
  if {[$iterm getNet] ne $net} {
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
    }
    connect_pin $iterm $net
  }
  lappend hold_pins $iterm
}
sweep_dead_cells $old_nets
puts "carried: [llength $endpoints] endpoints, [llength $added_cells] new cells, $reused_nets nets of the layout reused, [llength $removed_cells] cells swept"

# new cells near their loads, then legal with every other cell held
estimate_places $added_cells
nearest_copies $added_cells
estimate_places $added_cells
place_new_cells
attach_clocks $new_registers
attach_scan_enables $new_registers
join_scan_chains $new_registers

# hold on the new paths, first on placement estimates for the new wires
estimate_parasitics -placement
set hold_buffers [repair_new_hold $hold_pins $slice_hold_margin $eco_setup_room 8]
place_new_cells
check_placement -verbose
route_touched_nets

# Extracted wires can read hold a few ps below the estimate, so the new paths are checked again
# and each miss gets one more buffer and another incremental route.
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  global_route -start_incremental
  set added_now [repair_new_hold $hold_pins $slice_hold_margin $eco_setup_room 1]
  if {$added_now == 0} {
    global_route -end_incremental
    break
  }
  puts "hold after routing, round $round: $added_now buffers"
  incr hold_buffers $added_now
  place_new_cells
  route_touched_nets
}

# Slew on the routed wires. A net that took the step's loads may break the limit, and its driver
# then gets the next drive of its family.
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set drivers [slew_violating_drivers $report_dir/eco_slew.rpt]
  if {[llength $drivers] == 0} {
    break
  }
  global_route -start_incremental
  foreach driver $drivers {
    upsize_driver $driver
  }
  place_new_cells
  route_touched_nets
}
if {[llength $drivers] > 0} {
  error "slew limit still broken after three rounds at the nets of [lrange $drivers 0 9]"
}
set wiring_faults [check_wiring]
check_antennas
set violations [router_violations $report_dir/eco_drc.rpt]

# fill, supply pins of the new cells
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# every endpoint of the written netlist against the new netlist, on the same patterns
read_gate_netlist final $out_dir/final.v
set differing {}
foreach endpoint [dict keys [netlist_endpoints new]] {
  lassign $endpoint inst pin
  if {$pin eq "CLK" || [string match scan_out* $pin]} {
    continue
  }
  set net [endpoint_net final $endpoint]
  if {$net eq "" || [net_value final $net] != [net_value new [endpoint_net new $endpoint]]} {
    lappend differing $endpoint
  }
}
if {[llength $differing]} {
  error "[llength $differing] endpoints of the layout differ from the new netlist: [lrange $differing 0 9]"
}
puts "final netlist: every endpoint agrees with the new netlist on $pattern_bits patterns"
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/final.spef

# what the step changed
set added 0
set resized 0
set moved 0
set fill 0
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  dict set found $name 1
  lassign [dict get $start_cells $name] location orient master
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] - [dict size $found]}]
set report [open $report_dir/eco.rpt w]
puts $report "eco step $eco_step on $::env(ECO_START)"
puts $report "changed endpoints: [llength $endpoints]"
puts $report "new registers: [llength $new_registers]"
puts $report "cells added: $added"
puts $report "cells removed: $removed"
puts $report "cells resized: $resized"
puts $report "cells moved: $moved"
puts $report "hold buffers: $hold_buffers"
puts $report "fill cells: $fill"
puts $report "nets rerouted: [dict size $rerouted_nets]"
puts $report "router violations: $violations"
puts $report "wiring faults: $wiring_faults"
close $report
puts [read [open $report_dir/eco.rpt]]

if {$violations > 0 || $wiring_faults > 0} {
  error "the router left $violations violations and $wiring_faults wiring faults"
}
