proc eco_name {kind} {
  incr ::eco_count
  return eco_${::eco_step}_${kind}$::eco_count
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [eco_name net]]
    $iterm connect $net
  }
  touch $net
  return $net
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# an input port's signal is taken behind its port buffer
proc port_signal {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the layout has no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [cell_kind [[[lindex $loads 0] getInst] getMaster] getName]] eq "buffer"} {
    return [pin_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# the layout's net of a net of its own netlist
proc layout_net {net} {
  lassign $::netlist_driver(layout,$net) inst pin
  if {$inst eq ""} {
    return [port_signal $pin]
  }
  set db_inst [[ord::get_db_block] findInst $inst]
  if {$db_inst eq "NULL"} {
    error "$inst of the layout's netlist is not in the layout"
  }
  return [pin_net $db_inst $pin]
}

proc new_cell {inst} {
  if {[info exists ::new_cells($inst)]} {
    return $::new_cells($inst)
  }
  set master [[ord::get_db] findMaster $::netlist_cell(new,$inst)]
  set cell [odb::dbInst_create [ord::get_db_block] $master [eco_name cell]]
  set ::new_cells($inst) $cell
  lappend ::added_cells $cell
  foreach {pin net} $::netlist_pins(new,$inst) {
    if {[pin_direction $::netlist_cell(new,$inst) $pin] eq "INPUT"} {
      connect_pin [$cell findITerm $pin] [carried_net $net]
    }
  }
  return $cell
}

# registers keep their RTL names, as scan flops of the same drive
proc new_register {inst} {
  set cell $::netlist_cell(new,$inst)
  if {![regexp {^([A-Z]+x\d+)_ASAP7_75t_(\w+)$} $cell -> base vt] || ![dict exists $::flop_scan_map $base]} {
    error "new register $inst: $cell has no scan twin"
  }
  set master [[ord::get_db] findMaster [dict get $::flop_scan_map $base]_ASAP7_75t_$vt]
  set flop [odb::dbInst_create [ord::get_db_block] $master $inst]
  lappend ::added_cells $flop
  lappend ::new_registers $flop
  return $flop
}

# A net is reused only where the layout's own netlist has one of the same structure, never on
# equal pattern values alone, because a net that differs only under a rare enable looks equal on
# every pattern. Gate names of a later synthesis are never looked up in the layout.
proc carried_net {net} {
  if {[info exists ::carried($net)]} {
    return $::carried($net)
  }
  set number [net_number new $net]
  set found ""
  if {[info exists ::layout_nets_by_number($number)]} {
    set found [layout_net [lindex $::layout_nets_by_number($number) 0]]
    incr ::reused_nets
  }
  if {$found eq ""} {
    lassign $::netlist_driver(new,$net) inst pin
    if {$inst eq ""} {
      set found [port_signal $pin]
    } else {
      switch [cell_kind $::netlist_cell(new,$inst)] {
        register - macro {
          set db_inst [[ord::get_db_block] findInst $inst]
          if {$db_inst eq "NULL"} {
            error "register $inst of the new netlist is not in the layout"
          }
          set found [pin_net $db_inst $pin]
        }
        buffer {
          set found [carried_net [dict get $::netlist_pins(new,$inst) A]]
        }
        default {
          set found [pin_net [new_cell $inst] $pin]
        }
      }
    }
  }
  set ::carried($net) $found
  return $found
}

# cells whose outputs nothing reads any more go, and then their drivers in turn
proc sweep_dead_cells {net_names} {
  set block [ord::get_db_block]
  set pending $net_names
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [net_driver_iterm $net]
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    if {$driver eq "" || [llength [$net getITerms]] > 1} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [cell_kind [$master getName]] ni {gate buffer tie}} {
      continue
    }
    set inputs {}
    set live 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$other getBTerms]] || [llength [$other getITerms]] > 1} {
          set live 1
        }
      } else {
        lappend inputs [$other getName]
      }
    }
    if {$live} {
      continue
    }
    lappend ::removed_cells [$inst getName]
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      set other [$block findNet $output]
      if {$other ne "NULL" && [llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        odb::dbNet_destroy $other
      }
    }
    foreach input $inputs {
      touch [$block findNet $input]
    }
    lappend pending {*}$inputs
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [inst_center [$iterm getInst]]
}

proc bterm_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the signal pins that place a new cell: the drivers of its inputs and, twice as heavy, the
# loads of its outputs
proc placing_neighbours {cell} {
  set neighbours {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [net_driver_iterm $net]
      if {$driver ne ""} {
        lappend neighbours [list iterm $driver 1]
      }
      foreach bterm [$net getBTerms] {
        lappend neighbours [list bterm $bterm 1]
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
          lappend neighbours [list iterm $load 2]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend neighbours [list bterm $bterm 2]
      }
    }
  }
  return $neighbours
}

# Each new cell goes to the weighted mean of its neighbours, new ones at their current estimate,
# so chains of new cells settle between the existing pins that they join.
proc estimate_places {cells} {
  foreach cell $cells {
    set new([$cell getName]) 1
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach cell $cells {
      set x 0.0
      set y 0.0
      set weight 0
      foreach entry [placing_neighbours $cell] {
        lassign $entry kind object share
        if {$kind eq "bterm"} {
          set point [bterm_point $object]
        } elseif {[info exists new([[$object getInst] getName])]} {
          set other [[$object getInst] getName]
          if {![info exists place($other)]} {
            continue
          }
          set point $place($other)
        } else {
          set point [iterm_point $object]
        }
        set x [expr {$x + $share * [lindex $point 0]}]
        set y [expr {$y + $share * [lindex $point 1]}]
        incr weight $share
      }
      if {$weight} {
        set place([$cell getName]) [list [expr {round($x / $weight)}] [expr {round($y / $weight)}]]
      }
    }
  }
  foreach cell $cells {
    if {![info exists place([$cell getName])]} {
      error "new cell [$cell getName] joins no placed pin"
    }
    lassign $place([$cell getName]) x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

# A new input is moved onto the copy of its signal, behind the buffers of an existing net, that
# is driven nearest to the cell. Hold buffers on scan links carry the signal late and are passed by.
proc nearest_copies {cells} {
  set moved 0
  foreach cell $cells {
    set here [inst_center $cell]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL" || [string match eco_* [$net getName]]} {
        continue
      }
      set best $net
      set best_distance 1e18
      set pending [list $net]
      while {[llength $pending]} {
        set pending [lassign $pending copy]
        set driver [net_driver_iterm $copy]
        if {$driver ne ""} {
          set gap [distance $here [iterm_point $driver]]
          if {$gap < $best_distance} {
            set best $copy
            set best_distance $gap
          }
        }
        foreach load [$copy getITerms] {
          set inst [$load getInst]
          if {[$load isInputSignal] && [cell_kind [[$inst getMaster] getName]] eq "buffer" && ![string match hold* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [$output getSigType] eq "SIGNAL"} {
              lappend pending $output
            }
          }
        }
      }
      if {$best ne $net} {
        connect_pin $iterm $best
        incr moved
      }
    }
  }
  puts "inputs moved onto a nearer copy of their signal: $moved"
}
