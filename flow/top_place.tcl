source [file dirname [info script]]/settings.tcl
set out_dir $::env(LAYOUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $place_threads

read_libraries
read_liberty $::env(SLICE_LIB)
read_db $out_dir/3_pdn.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# edge strips, fenced for the port buffers alone so that the logic stays in the spine
set block [ord::get_db_block]
set core [$block getCoreArea]
set lowest [$core yMax]
set highest [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "je_slice"} {
    set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
    set highest [expr {max($highest, [[$inst getBBox] yMax])}]
  }
}
set south [odb::dbRegion_create $block south_strip]
odb::dbBox_create $south [$core xMin] [$core yMin] [$core xMax] $lowest
$south setRegionType EXCLUSIVE
set north [odb::dbRegion_create $block north_strip]
odb::dbBox_create $north [$core xMin] $highest [$core xMax] [$core yMax]
$north setRegionType EXCLUSIVE

# each port on the north and south edges drives its wire over a slice from a buffer in the strip
proc fence_edge_ports {block core south north} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    if {[$pin yMax] <= [$core yMin]} {
      set region $south
    } elseif {[$pin yMin] >= [$core yMax]} {
      set region $north
    } else {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] == 0} {
      continue
    }
    set buffer [expr {[llength $terms] == 1 ? [[lindex $terms 0] getInst] : ""}]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      set name [string map {[ _ ] {}} [$bterm getName]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] ${name}_port_buffer]
      set outer [odb::dbNet_create $block ${name}_port_net]
      $bterm disconnect
      $bterm connect $outer
      set direction [expr {[$bterm getIoType] eq "INPUT" ? {A Y} : {Y A}}]
      [$buffer findITerm [lindex $direction 0]] connect $outer
      [$buffer findITerm [lindex $direction 1]] connect $net
    }
    if {[$buffer getRegion] eq "NULL"} {
      $region addInst $buffer
    }
  }
}
buffer_ports
fence_edge_ports $block $core $south $north

# first placement, then chains by location, with buffers on the new scan ports
global_placement -timing_driven -density $place_density
set scan_chains $top_scan_chains
source [file dirname [info script]]/scan_stitch.tcl
fence_edge_ports $block $core $south $north

# pins next to their cells, then the placement again
place_pins -hor_layers $top_side_pin_layers -ver_layers $top_crossing_layer -corner_avoidance 2
global_placement -incremental -timing_driven -density $place_density

# electrical and setup repair, then legal rows
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def

# placed timing, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
