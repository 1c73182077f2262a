# Chains are stitched by location before the tree exists, so neighbours in a chain often hang on
# different branches, and the derates on the unshared part of the tree then cost each such link a
# hold buffer at FF. After the tree, the flops of each chain are regrouped by the leaf net that
# clocks them, the groups in the order in which the chain first reached them, so most links share
# their leaf.

# repair may have put inverter pairs on a link, which keep its polarity
proc is_scan_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the flop that drives a net through buffers, with the pin on that flop's own output net
proc scan_source {net pin} {
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      set inst ""
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      break
    }
    if {![is_scan_buffer $inst]} {
      error "scan path through [$inst getName] ([[$inst getMaster] getName])"
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  if {$inverted} {
    error "scan path to [[$pin getInst] getName] is inverted"
  }
  return [list $inst $pin]
}

proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_scan_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc order_scan_chains {} {
  set block [ord::get_db_block]

  # links as stitched, read back from the netlist
  set successor [dict create]
  set heads {}
  set first_nets [dict create]
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [[$inst getMaster] isBlock] || [$si getNet] eq "NULL"} {
      continue
    }
    lassign [scan_source [$si getNet] $si] previous
    if {$previous eq ""} {
      lappend heads $inst
      dict set first_nets $inst [$si getNet]
    } else {
      dict set successor $previous $inst
    }
  }
  # A chain is rewired at its port, or at the port's own buffer. A buffer further up the exit path
  # can also drive functional loads, and moving its input would move them too.
  set exits [dict create]
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lassign [scan_source [$bterm getNet] $bterm] last
      if {$last ne ""} {
        set exit_pin $bterm
        set port_net [$bterm getNet]
        set driver [net_driver $port_net]
        if {$driver ne "" && [is_scan_buffer [$driver getInst]] && [llength [$port_net getITerms]] == 1} {
          set exit_pin [[$driver getInst] findITerm A]
        }
        dict set exits $last $exit_pin
      }
    }
  }

  set moved 0
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $successor [lindex $chain end]]} {
      lappend chain [dict get $successor [lindex $chain end]]
    }
    set last [lindex $chain end]
    if {![dict exists $exits $last]} {
      error "chain from [$head getName] ends at [$last getName], away from any scan_out"
    }

    # groups by leaf net, in the order of first visit
    set groups [dict create]
    foreach flop $chain {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order {}
    dict for {leaf flops} $groups {
      lappend order {*}$flops
    }

    # each scan input straight onto the new predecessor's output
    set previous_net [dict get $first_nets $head]
    foreach flop $order {
      set si [$flop findITerm SI]
      set old_net [$si getNet]
      if {$old_net ne $previous_net} {
        $si disconnect
        $si connect $previous_net
        remove_dead_buffers $old_net
        incr moved
      }
      set qn [$flop findITerm QN]
      set previous_net [$qn getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block [$flop getName]_QN]
        $qn connect $previous_net
      }
    }
    set exit_pin [dict get $exits $last]
    set old_net [$exit_pin getNet]
    if {$old_net ne $previous_net} {
      $exit_pin disconnect
      $exit_pin connect $previous_net
      remove_dead_buffers $old_net
    }
    puts [format "scan chain from %s: %d flops in %d leaf groups" [$head getName] [llength $chain] [dict size $groups]]
  }
  puts "scan inputs moved: $moved"
}
