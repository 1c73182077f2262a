#!/usr/bin/env tclsh
set stage [expr {$argc > 0 ? [lindex $argv 0] : "final"}]
set build_dir [expr {$argc > 1 ? [lindex $argv 1] : "build"}]
set levels {je_slice je_top}
set corners {ss ff}

proc read_report {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# first rise -> rise block of each clock: earliest and latest arrival, and their difference
proc parse_latency {path} {
  set result {}
  set clock ""
  set section ""
  foreach line [split [read_report $path] \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set clock $name
      set section ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set section $from$to
    } elseif {$clock ne "" && $section eq "riserise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
      dict set result $clock [list $early $late]
    }
  }
  if {[dict size $result] == 0} {
    error "no clock latency in $path"
  }
  return $result
}

# setup skew between registers joined by a path, worst over the corners
proc parse_skew {path} {
  set result {}
  set clock ""
  foreach line [split [read_report $path] \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set clock $name
    } elseif {$clock ne "" && [regexp {^\s*(-?[\d.]+) setup skew} $line -> skew]} {
      dict set result $clock $skew
    }
  }
  if {[dict size $result] == 0} {
    error "no clock skew in $path"
  }
  return $result
}

set status 0
puts [format "%-9s %-9s %-6s %10s %10s %10s %10s" level clock corner "early ps" "late ps" "spread ps" "skew ps"]
foreach level $levels {
  set reports $build_dir/$level/reports
  if {[catch {
    set skews [parse_skew $reports/${stage}_skew.rpt]
    set latencies {}
    foreach corner $corners {
      dict set latencies $corner [parse_latency $reports/${stage}_latency_$corner.rpt]
    }
  } message]} {
    puts "FAIL $level: $message"
    set status 1
    continue
  }
  foreach corner $corners {
    dict for {clock range} [dict get $latencies $corner] {
      lassign $range early late
      set skew [expr {[dict exists $skews $clock] ? [dict get $skews $clock] : "-"}]
      puts [format "%-9s %-9s %-6s %10.1f %10.1f %10.1f %10s" $level $clock $corner $early $late [expr {$late - $early}] $skew]
    }
  }

  # lite_clk against clk at the top, where the two trees are built apart
  if {$level eq "je_top"} {
    foreach corner $corners {
      set ranges [dict get $latencies $corner]
      if {![dict exists $ranges clk] || ![dict exists $ranges lite_clk]} {
        puts "FAIL je_top $corner: clk and lite_clk are not both in the latency report"
        set status 1
        continue
      }
      lassign [dict get $ranges clk] clk_early clk_late
      lassign [dict get $ranges lite_clk] lite_early lite_late
      puts [format "je_top    lite_clk - clk at %s: early %+.1f ps, late %+.1f ps" $corner \
        [expr {$lite_early - $clk_early}] [expr {$lite_late - $clk_late}]]
    }
  }
}
exit $status
