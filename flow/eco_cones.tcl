interp recursionlimit {} 20000

# cell family without drive strength and threshold voltage, AO32x1_ASAP7_75t_L to AO32
proc cell_family {cell} {
  if {[regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $cell -> family]} {
    return $family
  }
  return $cell
}

proc cell_kind {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "cell $cell has no LEF view"
  }
  set family [cell_family $cell]
  if {[$master isBlock]} {
    return macro
  }
  switch -regexp -- $family {
    {^(DFF|SDF|DHL|DLL|ICG)} { return register }
    {^(BUF|HB)} { return buffer }
    {^TIE} { return tie }
  }
  return gate
}

# database names keep the brackets of escaped identifiers as \[ and \]
proc netlist_name {token} {
  if {[string index $token 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $token 1 end]]
  }
  return $token
}

proc netlist_bits {expression} {
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\{"} {
    set bits {}
    foreach part [split [string trim $expression "\{\} "] ,] {
      lappend bits [netlist_name [string trim $part]]
    }
    return $bits
  }
  if {$expression eq ""} {
    return {}
  }
  return [list [netlist_name $expression]]
}

# one flat module of cells, as synthesis writes it
proc read_gate_netlist {tag path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  set ::netlist_insts($tag) {}
  set ::netlist_ports($tag) {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind msb lsb names]} {
      if {$kind in {wire}} {
        continue
      }
      foreach name [split $names ,] {
        set name [string trim $name]
        if {$msb eq ""} {
          lappend ::netlist_ports($tag) $name $kind
        } else {
          set step [expr {$msb >= $lsb ? -1 : 1}]
          for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            lappend ::netlist_ports($tag) $name\[$bit\] $kind
          }
        }
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> cell inst body] || $cell eq "module"} {
      continue
    }
    set inst [netlist_name $inst]
    set pins {}
    foreach {match pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set bits [netlist_bits $expression]
      if {[[[ord::get_db] findMaster $cell] findMTerm $pin] ne "NULL"} {
        if {[llength $bits] != 1} {
          error "$inst: pin $pin takes [llength $bits] bits"
        }
        lappend pins $pin [lindex $bits 0]
      } else {
        if {[llength $bits] == 1} {
          error "$inst: bus pin $pin is joined to one net by name"
        }
        set width [llength $bits]
        for {set position 0} {$position < $width} {incr position} {
          lappend pins $pin\[[expr {$width - 1 - $position}]\] [lindex $bits $position]
        }
      }
    }
    set ::netlist_cell($tag,$inst) $cell
    set ::netlist_pins($tag,$inst) $pins
    lappend ::netlist_insts($tag) $inst
    foreach {pin net} $pins {
      if {[pin_direction $cell $pin] eq "OUTPUT"} {
        set ::netlist_driver($tag,$net) [list $inst $pin]
      }
    }
  }
  foreach {port kind} $::netlist_ports($tag) {
    if {$kind eq "input"} {
      set ::netlist_driver($tag,$port) [list "" $port]
    }
  }
  puts "read $path: [llength $::netlist_insts($tag)] cells"
}

proc pin_direction {cell pin} {
  if {![info exists ::pin_directions($cell,$pin)]} {
    set mterm [[[ord::get_db] findMaster $cell] findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "cell $cell has no pin $pin"
    }
    set ::pin_directions($cell,$pin) [$mterm getIoType]
  }
  return $::pin_directions($cell,$pin)
}

proc structure_number {key} {
  if {![info exists ::structures($key)]} {
    set ::structures($key) [array size ::structures]
  }
  return $::structures($key)
}

# A net is numbered by its structure: a boundary signal by name, a buffer as its input, a gate
# by its family, output pin and input numbers. Registers, ports and macros keep their names
# between netlists and gates do not, so equal numbers in two netlists mean the same function.
proc net_number {tag net} {
  if {[info exists ::net_numbers($tag,$net)]} {
    return $::net_numbers($tag,$net)
  }
  if {![info exists ::netlist_driver($tag,$net)]} {
    error "$tag netlist: net $net has no driver"
  }
  lassign $::netlist_driver($tag,$net) inst pin
  if {$inst eq ""} {
    set number [structure_number "port $pin"]
  } else {
    set cell $::netlist_cell($tag,$inst)
    switch [cell_kind $cell] {
      register - macro {
        set number [structure_number "register $inst $pin"]
      }
      buffer {
        set number [net_number $tag [dict get $::netlist_pins($tag,$inst) A]]
      }
      default {
        # an inverter pair, as repair leaves them, is its input
        if {[cell_family $cell] eq "INV"} {
          set inner [dict get $::netlist_pins($tag,$inst) A]
          lassign $::netlist_driver($tag,$inner) inner_inst
          if {$inner_inst ne "" && [cell_family $::netlist_cell($tag,$inner_inst)] eq "INV"} {
            set number [net_number $tag [dict get $::netlist_pins($tag,$inner_inst) A]]
            set ::net_numbers($tag,$net) $number
            return $number
          }
        }
        set inputs {}
        foreach {input input_net} $::netlist_pins($tag,$inst) {
          if {[pin_direction $cell $input] eq "INPUT"} {
            lappend inputs [list $input [net_number $tag $input_net]]
          }
        }
        set number [structure_number "[cell_family $cell] $pin [lsort -index 0 $inputs]"]
      }
    }
  }
  set ::net_numbers($tag,$net) $number
  return $number
}

# Endpoints are the inputs of registers, clock gates and macros, and the output ports. Each
# is listed as {instance pin}, with an empty instance for a port.
proc netlist_endpoints {tag} {
  set endpoints [dict create]
  foreach inst $::netlist_insts($tag) {
    set cell $::netlist_cell($tag,$inst)
    if {[cell_kind $cell] ni {register macro}} {
      continue
    }
    foreach {pin net} $::netlist_pins($tag,$inst) {
      if {[pin_direction $cell $pin] eq "INPUT"} {
        dict set endpoints [list $inst $pin] [net_number $tag $net]
      }
    }
  }
  foreach {port kind} $::netlist_ports($tag) {
    if {$kind eq "output"} {
      dict set endpoints [list "" $port] [net_number $tag $port]
    }
  }
  return $endpoints
}

# every net of the layout's own netlist by number, those driven by a gate or register first
proc index_layout_nets {tag} {
  foreach key [array names ::netlist_driver $tag,*] {
    set net [string range $key [string length $tag,] end]
    set number [net_number $tag $net]
    lassign $::netlist_driver($key) inst
    if {$inst ne "" && [cell_kind $::netlist_cell($tag,$inst)] eq "buffer"} {
      lappend ::layout_nets_by_number($number) $net
    } else {
      set ::layout_nets_by_number($number) [linsert [expr {[info exists ::layout_nets_by_number($number)] ? $::layout_nets_by_number($number) : {}}] 0 $net]
    }
  }
}

# the net at an endpoint, or "" where the netlist lacks its register
proc endpoint_net {tag endpoint} {
  lassign $endpoint inst pin
  if {$inst eq ""} {
    return $pin
  }
  if {![info exists ::netlist_pins($tag,$inst)]} {
    return ""
  }
  return [dict get $::netlist_pins($tag,$inst) $pin]
}

# changes from netlist old to netlist new: new, removed and changed registers, and each endpoint
# whose cone differs
proc compare_netlists {} {
  set old_endpoints [netlist_endpoints old]
  set new_endpoints [netlist_endpoints new]
  set changes [dict create new_registers {} removed_registers {} endpoints {}]
  foreach inst $::netlist_insts(new) {
    if {[cell_kind $::netlist_cell(new,$inst)] in {register macro} && ![info exists ::netlist_cell(old,$inst)]} {
      dict lappend changes new_registers $inst
    }
  }
  foreach inst $::netlist_insts(old) {
    if {[cell_kind $::netlist_cell(old,$inst)] in {register macro} && ![info exists ::netlist_cell(new,$inst)]} {
      dict lappend changes removed_registers $inst
    }
  }
  dict for {endpoint number} $new_endpoints {
    if {![dict exists $old_endpoints $endpoint] || [dict get $old_endpoints $endpoint] != $number} {
      dict lappend changes endpoints $endpoint
    }
  }
  return $changes
}

# Cones of unlike structure are compared by their values on random patterns, the same pattern
# on each boundary signal of both netlists. A difference is proof of a change. Equal values are
# taken as no change, which the equivalence check of the final netlist then proves. A third of
# the patterns has ones at a rate of 1/2, a third at 1/8 and a third at 7/8, so that wide
# compares and rare enables are met more often.
set pattern_word 1024
set pattern_bits [expr {3 * $pattern_word}]
set pattern_mask [expr {(1 << $pattern_bits) - 1}]

proc random_word {} {
  set value 0
  for {set part 0} {$part < $::pattern_word / 16} {incr part} {
    set value [expr {($value << 16) | int(rand() * 65536)}]
  }
  return $value
}

proc boundary_value {name} {
  if {[info exists ::boundary_values($name)]} {
    return $::boundary_values($name)
  }
  set seed 7
  foreach char [split $name ""] {
    set seed [expr {($seed * 131 + [scan $char %c]) % 2147483647}]
  }
  expr {srand($seed)}
  set half [random_word]
  set a [random_word]
  set b [random_word]
  set c [random_word]
  set value [expr {($half << (2 * $::pattern_word)) | (($a & $b & $c) << $::pattern_word) | ($a | $b | $c)}]
  set ::boundary_values($name) $value
  return $value
}

# each output pin of a cell as a procedure of its inputs, from the Liberty function
proc cell_function {cell pin} {
  set name ::cell_functions::[cell_family $cell].$pin
  if {[info procs $name] ne ""} {
    return $name
  }
  set lib_pin [lindex [get_lib_pins */$cell/$pin] 0]
  if {$lib_pin eq ""} {
    error "no Liberty view of $cell/$pin"
  }
  set function [get_property $lib_pin function]
  set inputs {}
  foreach input [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] {
    lappend inputs $input
  }
  set body [string map {! ~ * & + |} $function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$&} body
  regsub -all {\m1\M} $body {$::pattern_mask} body
  namespace eval ::cell_functions {}
  proc $name $inputs "expr {($body) & \$::pattern_mask}"
  return $name
}

proc net_value {tag net} {
  if {[info exists ::net_values($tag,$net)]} {
    return $::net_values($tag,$net)
  }
  lassign $::netlist_driver($tag,$net) inst pin
  if {$inst eq ""} {
    set value [boundary_value "port $pin"]
  } else {
    set cell $::netlist_cell($tag,$inst)
    switch [cell_kind $cell] {
      register - macro {
        set value [boundary_value "register $inst $pin"]
      }
      buffer {
        set value [net_value $tag [dict get $::netlist_pins($tag,$inst) A]]
      }
      default {
        set function [cell_function $cell $pin]
        set arguments {}
        foreach input [info args $function] {
          lappend arguments [net_value $tag [dict get $::netlist_pins($tag,$inst) $input]]
        }
        set value [$function {*}$arguments]
      }
    }
  }
  set ::net_values($tag,$net) $value
  return $value
}

# names as the RTL's registers read, for patterns such as {u_x.sum_tag\[2\]*}
proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# Every new register and every changed endpoint of an existing register, gate, macro or port has
# to match a pattern of the change, and every pattern has to match something, so that a netlist
# with more or less in it stops the step.
proc expect_changes {register_patterns endpoint_patterns} {
  set unexpected {}
  set unused [concat $register_patterns $endpoint_patterns]
  foreach inst [dict get $::changes new_registers] {
    set matched 0
    foreach pattern $register_patterns {
      if {[string match $pattern [plain_name $inst]]} {
        set matched 1
        set unused [lsearch -all -inline -not -exact $unused $pattern]
      }
    }
    if {!$matched} {
      lappend unexpected "new register [plain_name $inst]"
    }
  }
  foreach endpoint $::endpoints {
    lassign $endpoint inst pin
    if {$inst in [dict get $::changes new_registers]} {
      continue
    }
    set name [expr {$inst eq "" ? $pin : "[plain_name $inst]/$pin"}]
    set matched 0
    foreach pattern $endpoint_patterns {
      if {[string match $pattern $name]} {
        set matched 1
        set unused [lsearch -all -inline -not -exact $unused $pattern]
      }
    }
    if {!$matched} {
      lappend unexpected "changed endpoint $name"
    }
  }
  if {[llength $unexpected]} {
    error "[llength $unexpected] changes outside the ECO: [lrange $unexpected 0 9]"
  }
  if {[llength $unused]} {
    error "patterns of the ECO that match no change: $unused"
  }
  puts "changes as expected: [llength [dict get $::changes new_registers]] new registers, [llength $::endpoints] changed endpoints"
}

proc clock_source {tag inst} {
  lassign $::netlist_driver($tag,[dict get $::netlist_pins($tag,$inst) CLK]) driver pin
  return [expr {$driver eq "" ? "port $pin" : "gate [plain_name $driver]"}]
}

# new flops take the clock of the register that they sit beside in the RTL
proc expect_clock {pattern neighbour} {
  set sources {}
  foreach inst $::netlist_insts(new) {
    if {[cell_kind $::netlist_cell(new,$inst)] eq "register" && [string match $neighbour [plain_name $inst]]} {
      lappend sources [clock_source new $inst]
    }
  }
  set sources [lsort -unique $sources]
  if {[llength $sources] != 1} {
    error "registers $neighbour have [llength $sources] clock sources: $sources"
  }
  set flops 0
  foreach inst [dict get $::changes new_registers] {
    if {[string match $pattern [plain_name $inst]]} {
      if {[clock_source new $inst] ne [lindex $sources 0]} {
        error "[plain_name $inst] is clocked by [clock_source new $inst], its neighbours $neighbour by [lindex $sources 0]"
      }
      incr flops
    }
  }
  if {$flops == 0} {
    error "no new register matches $pattern"
  }
  puts "clock of $flops new flops $pattern: [lindex $sources 0], as $neighbour"
}
