# HOLD CELL TRIM
# Hold repair runs on estimated wires, which at the top put the clock of the
# gated input registers up to 50 ps late at the fast corner, and left some
# scan paths between the gated and the free branches with over 100 ps of
# hold to spare. Once routed and extracted, delay cells on the named input
# paths, and on the paths into endpoints short of setup, that hold no longer
# needs are swapped for the first cell of the level's list, fastest first,
# that keeps the hold margin, which gives their setup slack back at the slow
# corner.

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

# Delay cells in the fan-in of the endpoints whose setup slack lies below
# the limit (ps) in any scene.
proc hold_cells_to_short_endpoints {limit} {
  set cells {}
  set ends [find_timing_paths -path_delay max -slack_max $limit \
    -group_path_count 10000 -endpoint_path_count 1]
  foreach end $ends {
    foreach cell [get_fanin -to [$end pin] -only_cells] {
      set master [get_property $cell liberty_cell]
      if {$master ne "NULL" && [string match HB* [get_property $master name]]} {
        lappend cells [get_full_name $cell]
      }
    }
  }
  puts "hold trim: [llength $ends] endpoints below $limit ps of setup slack"
  return [lsort -unique $cells]
}

# Each cell takes the first master in the list, fastest first, that keeps
# its hold slack at the margin and does not cost setup. A wider master
# overlaps its neighbours until the swapped cells are legalized. Returns the
# names of the cells that were swapped.
proc trim_hold_cells {names masters margin} {
  set swapped {}
  foreach name $names {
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
  puts "hold trim: [llength $swapped] of [llength $names] delay cells swapped"
  return $swapped
}
