set block [ord::get_db_block]
set trunk_y 160.0
set trunk_buffer BUFx12f_ASAP7_75t_L
set riser_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_R

proc output_net {instance_pattern} {
  set pin [get_pins -of_objects [get_cells $instance_pattern] -filter "direction == output"]
  return [[ord::get_db_block] findNet [get_name [get_nets -of_objects $pin]]]
}

proc add_buffer {cell pins x y name} {
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  return [get_pins $name*/A]
}

# Sinks are moved by instance, so a clock gate takes its registers along.
proc clock_pins {instances} {
  set trunk [output_net clk_trunk_root*]
  set pins {}
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $trunk} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# ROOT
set root_x [expr {[[[$block findBTerm clk] getBBox] xCenter] / 1000.0}]
insert_buffer -buffer_cell $clock_root_buffer -net clk -location [list $root_x $trunk_y] \
  -buffer_name clk_trunk_root -net_name clk_trunk

# SINK GROUPS
# Every register and clock gate joins a group by column and by band (north,
# south, west region).
set groups {}
foreach iterm [[output_net clk_trunk_root*] getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[string match clk_trunk* $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  set x [expr {[[$inst getBBox] xCenter] / 1000.0}]
  set y [expr {[[$inst getBBox] yCenter] / 1000.0}]
  set column [expr {max(0, min(4, int(($x - $west_width - $channel / 2.0) / ($bank_width + $channel))))}]
  if {$x < $west_width} {
    set band west
  } elseif {$y > $die_height / 2.0} {
    set band north
  } else {
    set band south
  }
  dict lappend groups [list $column $band] $inst
}

# COLUMN TAPS
# Each column has a chain from the root with a buffer about every 85 um, and
# the nearer chains are padded with delay cells to reach their partition pin
# with bank 0's, the farthest.
#
# The tree builder places buffers on rows only, and the partitions cut the
# rows between the bands, so a tap in one band that feeds the other walks
# round the west end. Each band gets its own taps: a riser buffer in the north
# band drives the south and west taps across the partition, and delay cells
# stand in for the riser ahead of the north taps.
#
# Clock gates and plain registers get separate taps, because the builder
# balances every listed net on its own. The register taps are delayed by
# about the depth of a gated tree.
set hop 85.0
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_rstore}
set pad_stages {0 4 6 6 2}
set riser_pad_stages 2
set register_pad_stages 4
set tap_nets {}
for {set column 0} {$column < 5} {incr column} {
  set partition [$block findInst [lindex $partitions $column]]
  set x [expr {[[$partition getBBox] xCenter] / 1000.0}]
  set pin_y [expr {[[$partition getBBox] yMax] / 1000.0 + 1.0}]
  set feeds [add_buffer $trunk_buffer [get_pins [$partition getName]/clk] $x $pin_y clk_trunk_pin$column]
  foreach band {north south west} {
    if {![dict exists $groups [list $column $band]]} {
      continue
    }
    set members [dict get $groups [list $column $band]]
    set xs [lmap inst $members {expr {[[$inst getBBox] xCenter] / 1000.0}}]
    set tap_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set tap_y [dict get [list north $trunk_y south [expr {$south_band / 2.0}] west [expr {$die_height / 2.0}]] $band]
    set gates [lmap inst $members {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set registers [lmap inst $members {expr {[string match ICG* [[$inst getMaster] getName]] ? [continue] : $inst}}]
    set loads {}
    if {[llength $gates]} {
      lappend loads {*}[add_buffer $trunk_buffer [clock_pins $gates] $tap_x $tap_y clk_trunk_gates_${band}$column]
      lappend tap_nets [[output_net clk_trunk_gates_${band}$column*] getName]
    }
    if {[llength $registers]} {
      set pad [add_buffer $trunk_buffer [clock_pins $registers] $tap_x $tap_y clk_trunk_registers_${band}$column]
      lappend tap_nets [[output_net clk_trunk_registers_${band}$column*] getName]
      for {set stage $register_pad_stages} {$stage >= 1} {incr stage -1} {
        set pad [add_buffer $delay_buffer $pad $tap_x $tap_y clk_trunk_registers_${band}${column}_pad$stage]
      }
      lappend loads {*}$pad
    }
    if {$band eq "north"} {
      for {set stage $riser_pad_stages} {$stage >= 1} {incr stage -1} {
        set loads [add_buffer $delay_buffer $loads $tap_x $trunk_y clk_trunk_north${column}_pad$stage]
      }
    } else {
      set loads [add_buffer $riser_buffer $loads $tap_x $trunk_y clk_trunk_riser_${band}$column]
    }
    lappend feeds {*}$loads
  }
  set loads [add_buffer $trunk_buffer $feeds $x $trunk_y clk_trunk_end$column]
  for {set stage [lindex $pad_stages $column]} {$stage >= 1} {incr stage -1} {
    set loads [add_buffer $delay_buffer $loads $x $trunk_y clk_trunk_pad${column}_$stage]
  }
  set stages [expr {max(1, int(ceil(abs($x - $root_x) / $hop)))}]
  for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
    set at [expr {$root_x + ($x - $root_x) * $stage / double($stages)}]
    set loads [add_buffer $trunk_buffer $loads $at $trunk_y clk_trunk_chain${column}_$stage]
  }
}
detailed_placement

# GATED BRANCHES
# The tree builder leaves a net behind a clock gate unbuilt unless it is
# named, so every gate output below the taps and on ring_clk is listed.
set clock_nets [concat $tap_nets ring_clk]
set pending $clock_nets
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match ICG* [$master getName]] || ![$iterm isInputSignal]} {
      continue
    }
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL" && [$gated getName] ni $clock_nets} {
      lappend clock_nets [$gated getName]
      lappend pending [$gated getName]
    }
  }
}

# LOCAL TREES
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# BALANCE
# Gated trees of different size still end up to 150 ps apart. Each group of
# registers (behind one gate, or on one register tap) that arrives more than
# a delay cell before the mean of all groups gets delay cells at its root.
# The groups are timed on a first global route, because the trunk's long
# wires go to M6 and M7, which the M5 estimate misses by up to 60 ps.
source flow/$design/route.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
global_route
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc mid_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc leaf_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[leaf_registers [[$inst findITerm Y] getNet]]
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $found
}

# Each group is named by the clock input of its root, the register tap
# buffer or the gate.
set roots {}
foreach name $clock_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[string match clk_trunk_registers_* [$inst getName]]} {
    dict set roots [$inst getName]/A [leaf_registers $net]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    dict set roots [$inst getName]/CLK [leaf_registers $net]
  }
}

set means {}
dict for {root registers} $roots {
  set times {}
  foreach pin [lrange $registers 0 15] {
    set time [mid_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times]} {
    dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}
set target [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}]
set probe [get_full_name [lindex [get_cells clk_trunk_pad*] 0]]
set cell_delay [expr {[mid_arrival $probe/Y] - [mid_arrival $probe/A]}]
set balance_cells 0
dict for {root mean} $means {
  set cells [expr {int(($target - $mean) / $cell_delay)}]
  set inst [$block findInst [file dirname $root]]
  lassign [$inst getLocation] x y
  set pins [get_pins $root]
  for {set cell 0} {$cell < $cells} {incr cell} {
    incr balance_cells
    set pins [add_buffer $delay_buffer $pins [expr {$x / 1000.0}] [expr {$y / 1000.0}] clk_trunk_balance${balance_cells}_]
  }
}
puts "balance: target [format %.1f $target] ps, [dict size $means] groups, $balance_cells delay cells of [format %.1f $cell_delay] ps"
detailed_placement

# The trunk is kept as built. Repair would otherwise buffer its long wires
# with slow cells, as it did on the O branch after global routing.
set trunk_cells [get_cells clk_trunk*]
set_dont_touch $trunk_cells
set trunk_nets [get_nets clk]
foreach cell $trunk_cells {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if {[get_full_name $net] ni $tap_nets} {
    lappend trunk_nets $net
  }
}
set_dont_touch $trunk_nets

