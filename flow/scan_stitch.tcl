set block [ord::get_db_block]

# clock root of a net, through clock gates and buffers
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc remove_dead_driver {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set output [lindex [$net getITerms] 0]
    set driver [$output getInst]
    if {![$output isOutputSignal] || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$upstream eq "NULL"} {
      return
    }
    set net $upstream
  }
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock
set chain_clocks {}
foreach chain_group $scan_chains {
  lappend chain_clocks [lindex $chain_group 0]
}
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master isBlock]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni $chain_clocks} {
    error "[$inst getName]: clock '$root' has no scan chains"
  }
  dict lappend flops_by_clock $root $inst
}

# each chain takes a band of the die, up the west half of the band and down the east half
# Both ends of a chain then lie on the same edge, next to the scan pins.
foreach chain_group $scan_chains {
  lassign $chain_group clock count first_port
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flops on $clock"
  }
  set located {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set by_x [lsort -integer -index 0 $located]
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [expr {$first_port + $chain}]
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set middle [expr {($start + $end + 1) / 2}]
    set up [lsort -integer -increasing -index 1 [lrange $by_x $start [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $by_x $middle $end]]
    set segment [concat $up $down]

    # run each chain from the end nearer its scan_in pin
    set in_pin [pin_location $block scan_in\[$port\]]
    set out_pin [pin_location $block scan_out\[$port\]]
    set head [lrange [lindex $segment 0] 0 1]
    set tail [lrange [lindex $segment end] 0 1]
    if {[distance $in_pin $tail] + [distance $head $out_pin] < [distance $in_pin $head] + [distance $tail $out_pin]} {
      set segment [lreverse $segment]
    }

    set previous [port_net $block scan_in\[$port\]]
    foreach entry $segment {
      set inst [lindex $entry 2]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $block $inst QN]
    }

    # scan_out leaves its tie-off, and the buffers that carried it, for the last flop
    set bterm [$block findBTerm scan_out\[$port\]]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      remove_dead_driver $old
    }
    $bterm connect $previous
    puts [format "scan chain %d on %s: %d flops" $port $clock [expr {$end - $start + 1}]]
  }
}
