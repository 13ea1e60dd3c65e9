set ::env(FLAT_STEP) link
source flow/hierarchy/flat_timing.tcl

set clock_name clk
set levels [list $top]
foreach {instance spef} $::env(FLAT_SPEFS) {
  if {$instance ne $top} {
    lappend levels $instance
  }
}

proc level_of {name} {
  global levels top
  foreach level [lrange $levels 1 end] {
    if {[string match $level/* $name]} {
      return $level
    }
  }
  return $top
}

# Latency of the rising edge, midway between early and late, as sign-off
# takes it for port budgets.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc on_clock {pin} {
  global clock_name
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $clock_name} {
      return 1
    }
  }
  return 0
}

proc statistics {values} {
  if {![llength $values]} {
    return "count 0"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [format "count %d min %.1f mean %.1f max %.1f spread %.1f" [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Registers that a net reaches through logic, forward to their data pins or
# back from their outputs. The walk stays in one level: it stops at module
# pins, clock gates and memories.
proc reach {nets direction} {
  set far [expr {$direction eq "forward" ? "input" : "output"}]
  set near [expr {$direction eq "forward" ? "output" : "input"}]
  set seen {}
  set found {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == $far"] {
        if {[get_property $pin is_hierarchical]} {
          continue
        }
        set cell [get_property $pin instance]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
          continue
        }
        if {[get_property $cell is_sequential]} {
          dict set found $name $cell
          continue
        }
        foreach other [get_pins -quiet -of_objects $cell -filter "direction == $near"] {
          foreach net [get_nets -quiet -of_objects $other] {
            lappend next $net
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

# Each inside register is also kept by name, so that the level's figure
# counts a register once however many ports it serves.
proc register_latencies {cells {level ""}} {
  global level_registers
  set values {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      if {[on_clock $pin]} {
        set value [latency $pin]
        if {$value ne ""} {
          lappend values $value
          if {$level ne ""} {
            dict set level_registers $level [get_full_name $cell] $value
          }
        }
      }
    }
  }
  return $values
}

proc port_group {name} {
  if {$name eq "rst_n"} {
    return reset
  }
  return [lindex [split $name _] 0]
}

# INSERTION DELAY
set by_level {}
set memory_by_level {}
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_clock_gate]} {
    continue
  }
  set value [latency $pin]
  if {$value eq ""} {
    continue
  }
  set level [level_of [get_full_name $pin]]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict lappend memory_by_level $level $value
  } else {
    dict lappend by_level $level $value
  }
}
set every {}
puts $report "### SECTION insertion"
foreach level $levels {
  set values [expr {[dict exists $by_level $level] ? [dict get $by_level $level] : {}}]
  set memories [expr {[dict exists $memory_by_level $level] ? [dict get $memory_by_level $level] : {}}]
  puts $report "registers $level [statistics $values]"
  puts $report "memories $level [statistics $memories]"
  lappend every {*}$values
}
puts $report "registers all [statistics $every]"
puts $report "### END insertion"

# PORT REGISTERS
# For each partition pin, the registers that drive or take it on both sides
# of the edge. The top's own ports are counted as one more level. Scan and
# clock pins carry no functional data and are left out.
puts $report "### SECTION ports"
set groups {}
set level_registers {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match scan_* $name] || [string match *clk $name]} {
    continue
  }
  set direction [get_property $port direction]
  set walk [expr {$direction eq "input" ? "forward" : "backward"}]
  set cells [reach [get_nets -quiet -of_objects $port] $walk]
  dict lappend groups [list $top inside [port_group $name]] {*}[register_latencies $cells $top]
}
foreach level [lrange $levels 1 end] {
  foreach pin [get_pins $level/*] {
    set name [get_name $pin]
    if {[string match scan_* $name] || $name eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set inside [expr {$direction eq "input" ? "forward" : "backward"}]
    set outside [expr {$direction eq "input" ? "backward" : "forward"}]
    set group [port_group $name]
    set inner_cells [reach [get_nets -quiet $level/$name] $inside]
    set outer_cells [reach [get_nets -quiet -of_objects $pin] $outside]
    dict lappend groups [list $level inside $group] {*}[register_latencies $inner_cells $level]
    dict lappend groups [list $level outside $group] {*}[register_latencies $outer_cells]
  }
}
foreach key [lsort [dict keys $groups]] {
  lassign $key level side group
  puts $report "group $level $side $group [statistics [dict get $groups $key]]"
}
foreach level $levels {
  set values {}
  if {[dict exists $level_registers $level]} {
    set values [dict values [dict get $level_registers $level]]
  }
  puts $report "level $level [statistics $values]"
}
puts $report "### END ports"

# CLOCK PIN SLEW
# Measured only where some level's constraints limit the slew on clock
# paths. The limit is then read from those constraints.
set limit ""
set limiting {}
foreach sdc $::env(FLAT_LEVEL_SDCS) {
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_max_transition\s+(\S+)\s.*-clock_path} $line -> value]} {
      lappend limiting $sdc
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  close $file
}
puts $report "### SECTION clock_slew"
puts $report "constraints $::env(FLAT_LEVEL_SDCS)"
if {$limit eq ""} {
  puts $report "no_clock_path_limit"
} else {
  puts $report "limit $limit from $limiting"
  set tree_pins {}
  set nets [get_nets -of_objects [get_ports $clock_name]]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[get_property $pin is_hierarchical]} {
          if {[get_property $pin direction] eq "input"} {
            lappend next {*}[get_nets -quiet $name]
          }
          continue
        }
        lappend tree_pins $pin
        set cell [get_property $pin instance]
        if {[get_property $pin direction] ne "input" || [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
          continue
        }
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
          continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend next {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
    set nets $next
  }
  set over 0
  set worst 0.0
  foreach pin $tree_pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
      puts $report [format "over %s %.1f" [get_full_name $pin] $slew]
    }
  }
  puts $report [format "pins %d over %d worst %.1f" [llength $tree_pins] $over $worst]
}
puts $report "### END clock_slew"
close $report
