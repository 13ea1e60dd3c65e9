# The core as the rows snapped it, in microns.
proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# MACRO QUERIES
proc macros_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Memories are numbered by the u_ramN wrapper that holds them.
proc macro_by_index {master_pattern index} {
  foreach inst [macros_of $master_pattern] {
    if {[regexp {u_ram([0-9]+)} [$inst getName] -> number] && $number == $index} {
      return $inst
    }
  }
  error "no $master_pattern under u_ram$index"
}

proc place_macro_inst {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# A mirrored pair shares one pin channel. Pins sit on the west edge of the
# master, so the west macro is flipped (MY) and both face the channel.
proc place_mirrored_pair {west east x y channel} {
  place_macro_inst $west $x $y MY
  place_macro_inst $east [expr {$x + [macro_width $west] + $channel}] $y R0
  return [expr {$x + [macro_width $west] + $channel + [macro_width $east]}]
}

# PINS
# A coordinate moved to the nearest track of a layer.
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc pins_on_edge {edge from to patterns} {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    error "no ports match $patterns"
  }
  set_io_pin_constraint -region $edge:$from-$to -pin_names $names
}

# REGIONS
# Registers whose names match the patterns are held inside the box, and the
# logic between them follows. Other cells may still use the box. Names are
# matched without the escapes that the netlist puts before brackets.
proc hold_in_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name holds no instance of $patterns"
  }
  puts "region $name: $count instances"
}
