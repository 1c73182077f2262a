# The tree builder puts memories on a macro tree of their own that arrives well ahead of the
# flops, so each memory clock pin is taken off before the tree and later hung from the leaf of
# the nearest flop that shared its clock net.

proc detach_memory_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_clock]} {
        continue
      }
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      set flops {}
      foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
          lappend flops $sink
        }
      }
      lappend detached [list $iterm $net $flops]
      $iterm disconnect
    }
  }
  puts "memory clock pins taken off the tree: [llength $detached]"
  return $detached
}

# Each memory gets a buffer of its own, the same cell as the leaf buffer and fed from the same
# net, because two memory clock pins of 25 fF each slow a leaf past the clock slew limit.
proc attach_memory_clocks {detached} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach entry $detached {
    lassign $entry iterm net flops
    lassign [$iterm getAvgXY] found x y
    set best 1e18
    foreach flop $flops {
      lassign [$flop getAvgXY] found flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set net [$flop getNet]
      }
    }
    dict lappend leaves [[$iterm getInst] getName] [list $iterm $net $x $y]
  }
  dict for {memory pins} $leaves {
    lassign [lindex $pins 0] iterm net x y
    set leaf_buffer ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
        set leaf_buffer [$term getInst]
      }
    }
    if {$leaf_buffer ne ""} {
      set name [regsub -all {[^A-Za-z0-9_.]+} $memory _]
      set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_clock_buffer]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    foreach pin $pins {
      set iterm [lindex $pin 0]
      $iterm connect $net
      puts "$memory/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
