# HOLD CELL TRIM
# Hold repair runs on estimated wires, which at the top put the clock of the
# gated input registers up to 50 ps late at the fast corner. Once routed and
# extracted, delay cells on the named input paths that hold no longer needs
# are swapped for the smallest delay cell that keeps the hold margin, which
# gives their setup slack back at the slow corner.

proc hold_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc setup_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Delay cells on the paths from the ports to their first registers.
proc hold_cells_from {ports} {
  set cells {}
  foreach cell [get_fanout -from [get_ports $ports] -only_cells] {
    set master [get_property $cell liberty_cell]
    if {$master ne "NULL" && [string match HB* [get_property $master name]]} {
      lappend cells [get_full_name $cell]
    }
  }
  return [lsort -unique $cells]
}

# Each cell takes the first master in the list, smallest first, that keeps
# its hold slack at the margin and does not cost setup. Returns the names of
# the cells that were swapped.
proc trim_hold_cells {ports masters margin} {
  set swapped {}
  foreach name [hold_cells_from $ports] {
    set cell [get_cells $name]
    set original [get_property [get_property $cell liberty_cell] name]
    set hold_before [hold_slack $cell]
    set setup_before [setup_slack $cell]
    foreach master $masters {
      if {$master eq $original} {
        break
      }
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      set hold [hold_slack $cell]
      set setup [setup_slack $cell]
      if {$hold >= $margin && $setup > $setup_before} {
        puts [format "hold trim: %s %s to %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
          $name $original $master $hold_before $hold $setup_before $setup]
        lappend swapped $name
        break
      }
      replace_cell $cell [lindex [get_lib_cells */$original] 0]
    }
  }
  puts "hold trim: [llength $swapped] of [llength [hold_cells_from $ports]] delay cells swapped"
  return $swapped
}
