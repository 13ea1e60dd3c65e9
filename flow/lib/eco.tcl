# EDIT LIST
# One edit a line, names as the database keeps them:
#   flop NAME MASTER gate|port ROOT   register clocked from that gate or port
#   cell NAME MASTER                  gate
#   net NAME
#   connect INSTANCE PIN NET          moves the pin onto the net
#   port PORT NET                     output port takes the net
#   remove INSTANCE                   register no longer in the netlist
proc read_edit_list {path} {
  set file [open $path]
  set edits {}
  foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] > 0} {
      lappend edits $words
    }
  }
  close $file
  return $edits
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "edit list: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "edit list: no net $name"
  }
  return $net
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "edit list: no master $name"
  }
  return $master
}

# Pins that leave a net keep it for the sweep, which removes what then
# drives nothing.
proc move_pin {iterm net} {
  global eco_left_nets
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend eco_left_nets [$old getName]
  }
  $iterm connect $net
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

# Returns the new instances, flops first, each with its clock root.
proc apply_edit_list {edits} {
  global eco_left_nets
  set block [ord::get_db_block]
  set eco_left_nets {}
  set cells {}
  set flops {}
  foreach edit $edits {
    lassign $edit kind first second third fourth
    switch $kind {
      flop {
        set twin [scan_twin $second]
        if {$twin eq ""} {
          error "edit list: $second has no scan twin"
        }
        set inst [odb::dbInst_create $block [find_master $twin] $first]
        lappend flops [list $inst $third $fourth]
      }
      cell {
        lappend cells [odb::dbInst_create $block [find_master $second] $first]
      }
      net {
        odb::dbNet_create $block $first
      }
      connect {
        set iterm [[find_inst $first] findITerm $second]
        if {$iterm eq "NULL"} {
          error "edit list: $first has no pin $second"
        }
        move_pin $iterm [find_net $third]
      }
      port {
        connect_output_port $first [find_net $second]
      }
      remove {
        remove_register [find_inst $first]
      }
      default {
        error "edit list: unknown edit '$edit'"
      }
    }
  }
  puts "edits: [llength $flops] flops and [llength $cells] cells added"
  return [list $flops $cells]
}

# The port keeps its buffer, whose input moves to the new net.
proc connect_output_port {port_name net} {
  global eco_left_nets
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    move_pin [[$driver getInst] findITerm A] $net
  } else {
    $bterm disconnect
    $bterm connect $net
    lappend eco_left_nets [$port_net getName]
  }
}

# The chain is closed over the register before it goes.
proc remove_register {inst} {
  global eco_left_nets
  set scan_in [[$inst findITerm SI] getNet]
  set scan_out [[$inst findITerm QN] getNet]
  if {$scan_out ne "NULL"} {
    foreach iterm [$scan_out getITerms] {
      if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "SI"} {
        move_pin $iterm $scan_in
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend eco_left_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

# DEAD LOGIC
# A gate whose outputs drive nothing is removed, then its inputs' drivers in
# turn. Registers, clock gates and macros stay.
proc net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc sweep_dead_logic {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names] > 0} {
    set net [$block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [net_is_read $net]} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst [lsort -unique $drivers] {
      if {[is_sequential $inst]} {
        continue
      }
      set live 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          set live [expr {$live || [net_is_read $other]}]
        }
        lappend inputs [$other getName]
      }
      if {$live} {
        continue
      }
      odb::dbInst_destroy $inst
      incr removed
      lappend names {*}$inputs
    }
  }
  puts "sweep: $removed dead cells removed"
  return $removed
}

# FIRST PLACES
# Each new cell starts at the mean place of the cells that it connects to,
# taken over a few rounds, since new cells feed one another.
proc connected_insts {inst} {
  set insts {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend insts [$other getInst]
      }
    }
  }
  return $insts
}

proc seed_locations {insts} {
  set places [dict create]
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $insts {
      set xs 0.0
      set ys 0.0
      set count 0
      foreach other [connected_insts $inst] {
        if {[dict exists $places $other]} {
          lassign [dict get $places $other] x y
        } elseif {[$other isPlaced]} {
          lassign [$other getLocation] x y
        } else {
          continue
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
      if {$count > 0} {
        dict set places $inst [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
      }
    }
  }
  foreach inst $insts {
    if {![dict exists $places $inst]} {
      error "no connected cell gives [$inst getName] a place"
    }
    $inst setLocation {*}[dict get $places $inst]
    $inst setPlacementStatus PLACED
  }
}

# CLOCK LEAVES AND SCAN
# The clock gate or port behind a register's clock pin, through the tree's
# buffers.
proc clock_root_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "gate [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A flop follows its neighbour in the chain, unless the neighbour is a
# synchronizer's first stage, which must feed its second stage alone.
proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
      return $iterm
    }
  }
  return ""
}

# The new flop takes the clock leaf and scan enable of the nearest register
# of its own clock root and joins the chain behind it. No clock buffer is
# added, because the tree is frozen.
proc hang_flop {flop root} {
  set block [ord::get_db_block]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [plain_name $inst]
    if {[regexp {stage\[0\]} $name] || [regexp {first$} $name]} {
      continue
    }
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[clock_root_of [$inst findITerm CLK]] ne $root || [scan_successor $inst] eq ""} {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "no register on $root for [$flop getName]"
  }
  [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  set successor [scan_successor $best]
  [$flop findITerm SI] connect [[$best findITerm QN] getNet]
  move_pin $successor [[$flop findITerm QN] getNet]
  puts "[$flop getName]: clock [[[$best findITerm CLK] getNet] getName] and scan after [$best getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  return $best
}

# BASE STATE
# Master, place and orientation of every base instance, and the pins of
# every net, by which moved, resized and rewired cells and nets are found.
proc base_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}

proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set state [$net getName] [net_pins $net]
    }
  }
  return $state
}

# Instances that are new or sized since the base.
proc changed_insts {state} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name] || [lindex [dict get $state $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only new and resized cells move. Every other placed instance is locked
# around the legalizer and placed again after it.
proc place_changed_cells {state} {
  set locked {}
  set movable [changed_insts $state]
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins changed, moved or were resized lose their wires, so that
# the router takes them up again.
proc destroy_touched_wires {state} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $state $name] && [dict get $state $name] eq [net_pins $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "wires destroyed on $destroyed touched nets"
  return $destroyed
}

# REPAIR FENCE
# Everything that the ECO did not change is set dont_touch for the repair,
# so that paths which keep their base slack keep their cells too, even where
# that slack is under the repair margins.
proc fan_in_cone {iterms} {
  set cone [dict create]
  set nets {}
  foreach iterm $iterms {
    lappend nets [$iterm getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $cone $inst] || [is_sequential $inst]} {
      continue
    }
    dict set cone $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
  return [dict keys $cone]
}

proc fence_repair {open_insts open_nets} {
  set open [dict create]
  foreach object [concat $open_insts $open_nets] {
    dict set open $object 1
  }
  set fenced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $open $inst]} {
      $inst setDoNotTouch 1
      incr fenced
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $open $net] && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
  puts "repair fence: [llength $open_insts] cells and [llength $open_nets] nets open, $fenced cells fenced"
}

proc nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# Nets that gained or lost a pin since the base.
proc rewired_nets {state} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap pin [net_pins $net] {lrange $pin 0 1}]
    set name [$net getName]
    if {![dict exists $state $name] || [lmap pin [dict get $state $name] {lrange $pin 0 1}] ne $pins} {
      lappend nets $net
    }
  }
  return $nets
}

proc lift_fence {} {
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
  }
}

# REPAIR ROUND
# Repair keeps the base's margins on the changed paths. Setup and slew repair
# may size the cells of the changed registers' cones. Hold repair may only
# pad nets that the ECO rewired, since the scan paths around the change
# already hold with less than the margin.
proc repair_changed_paths {cell_state wire_state endpoints} {
  global setup_margin hold_margin
  set cone [changed_insts $cell_state]
  foreach iterm $endpoints {
    lappend cone [$iterm getInst]
  }
  lappend cone {*}[fan_in_cone $endpoints]
  global_route -start_incremental
  fence_repair $cone [nets_of $cone]
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -repair_tns 100
  lift_fence
  fence_repair [changed_insts $cell_state] [rewired_nets $wire_state]
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
  lift_fence
  place_changed_cells $cell_state
  global_route -end_incremental
}

# ROUTE ROUND
# A pin that the router cannot reach on an untouched net (DRT-1231), or a
# marker that a pass leaves, costs the nets near it their wires, and the
# route is taken up again, three passes at most.
proc route_touched_nets {wire_state round} {
  global build_dir min_layer max_layer
  destroy_touched_wires $wire_state
  set drc_report $build_dir/reports/eco_route_$round.rpt
  for {set pass 1} {$pass <= 3} {incr pass} {
    set failed [catch {detailed_route -output_drc $drc_report -bottom_routing_layer $min_layer \
      -top_routing_layer $max_layer -verbose 1} message]
    if {!$failed && [file size $drc_report] == 0} {
      return
    }
    if {$failed && ![string match *DRT-1231* $message]} {
      error $message
    }
    puts "route pass $pass: [expr {$failed ? $message : [llength [marker_boxes $drc_report]]}]"
    set nets [nets_near_markers $drc_report $message]
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "wires destroyed on [llength $nets] nets near the markers"
  }
  error "detailed route ends with markers, see $drc_report"
}

# Nets with a pin inside a marker's box, or named in the router's message.
proc nets_near_markers {drc_report message} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name [regexp -all -inline {[^\s']+} $message] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
  if {[file exists $drc_report]} {
    foreach box [marker_boxes $drc_report] {
      lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
      foreach inst [$block getInsts] {
        set outline [$inst getBBox]
        if {[$outline xMax] < $x1 || [$outline xMin] > $x2 || [$outline yMax] < $y1 || [$outline yMin] > $y2} {
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets $net 1
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

# ANTENNA ROUND
# The router cures most antennas itself. What it leaves is bridged and
# routed again.
proc repair_left_antennas {wire_state report} {
  check_antennas -report_file $report
  if {[file size $report] == 0} {
    return
  }
  repair_antennas -jumper_only
  route_touched_nets $wire_state antenna
  check_antennas -report_file $report
}
