# SCAN SWAP
# Each plain flop is replaced by the scan flop of the same edge, drive and
# flavour. The new cell takes the old name, so names still match the RTL.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavour]} {
    return SDF${edge}x${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set region [$inst getRegion]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] ${name}__scan]
    if {$region ne "NULL"} {
      $region addInst $scan_flop
    }
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      error "flop [$inst getName] of [[$inst getMaster] getName] has no scan twin"
    }
  }
  puts "scan swap: $swapped flops"
  return $swapped
}

# CLOCK DOMAINS
# The clock port behind a flop, through clock gates and buffers.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SCAN STITCH
# A synchronizer keeps its stages together in a chain, first stage first,
# so that the first stage never feeds any flop but the second. Names are
# compared without the escapes before brackets and without the cell kind
# that synthesis appends ($_DFF_P_ and the like).
proc plain_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

proc next_stage_name {name} {
  if {[regexp {^(.*stage\[)([0-9]+)(\].*)$} $name -> head stage tail]} {
    return "$head[expr {$stage + 1}]$tail"
  }
  if {[regexp {^(.*)first$} $name -> head]} {
    return "${head}second"
  }
  return ""
}

proc scan_units {flops} {
  set by_name [dict create]
  foreach flop $flops {
    dict set by_name [plain_name $flop] $flop
  }
  set taken [dict create]
  set units {}
  foreach flop $flops {
    set name [plain_name $flop]
    if {[dict exists $taken $name]} {
      continue
    }
    set is_first [expr {[regexp {stage\[0\]} $name] || [regexp {first$} $name]}]
    if {!$is_first} {
      continue
    }
    set unit [list $flop]
    dict set taken $name 1
    set next [next_stage_name $name]
    while {$next ne "" && [dict exists $by_name $next]} {
      lappend unit [dict get $by_name $next]
      dict set taken $next 1
      set next [next_stage_name $next]
    }
    lappend units $unit
  }
  if {[llength $units] > 0} {
    puts "scan stitch: [llength $units] synchronizers kept in stage order"
  }
  foreach flop $flops {
    if {![dict exists $taken [plain_name $flop]]} {
      lappend units [list $flop]
    }
  }
  return $units
}

proc unit_location {unit} {
  set location [[lindex $unit 0] getLocation]
  return [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}

# Units are cut into chains of equal length by x, and each chain is ordered
# as a serpentine over bands of band_height microns.
proc order_chains {units chain_count band_height} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list {*}[unit_location $unit] $unit]
  }
  set keyed [lsort -real -index 0 $keyed]
  set total 0
  foreach entry $keyed {
    incr total [llength [lindex $entry 2]]
  }
  set chains {}
  set current {}
  set length 0
  set chain 0
  foreach entry $keyed {
    lappend current $entry
    incr length [llength [lindex $entry 2]]
    if {$chain < $chain_count - 1 && $length >= ($chain + 1) * $total / double($chain_count)} {
      lappend chains $current
      set current {}
      incr chain
    }
  }
  lappend chains $current
  set ordered {}
  foreach chain_units $chains {
    set bands [dict create]
    foreach entry $chain_units {
      set band [expr {int(floor([lindex $entry 1] / $band_height))}]
      dict lappend bands $band $entry
    }
    set flops {}
    set forward 1
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -real -index 0 [dict get $bands $band]]
      if {!$forward} {
        set row [lreverse $row]
      }
      foreach entry $row {
        lappend flops {*}[lindex $entry 2]
      }
      set forward [expr {!$forward}]
    }
    lappend ordered $flops
  }
  return $ordered
}

# Cells left driving nothing, such as the tie cell and port buffer that held
# a scan output at 0, are removed back to the first net that is still read.
proc remove_unread_cone {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread_cone $input
    }
  }
}

proc connect_scan_out {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    remove_unread_cone $old
  }
}

# The pin takes the chain's end through an AND with the scan enable, so that
# it is constant in functional mode, and a buffer, since every switching
# port is driven by one.
proc gate_scan_out {port_name net enable_port} {
  set block [ord::get_db_block]
  regexp {\[(\d+)\]} $port_name -> bit
  set location [[[$net getFirstOutput] getInst] getLocation]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$bit]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$bit]
  foreach inst [list $gate $buffer] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm $enable_port] getNet]
  set gated [odb::dbNet_create $block scan_out_gated_$bit]
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  set driven [odb::dbNet_create $block scan_out_driven_$bit]
  [$buffer findITerm Y] connect $driven
  return $driven
}

# chains: a list of {clock_port scan_in_port scan_out_port} triples, in the
# order in which the chains of one clock are cut from west to east. With an
# enable port, every scan output is gated by it.
proc stitch_scan_chains {chains band_height {gate_enable ""}} {
  set block [ord::get_db_block]
  set flops_by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan flop [$inst getName] has no clock port behind it"
    }
    dict lappend flops_by_clock $clock $inst
  }
  set chains_by_clock [dict create]
  foreach chain $chains {
    dict lappend chains_by_clock [lindex $chain 0] $chain
  }
  foreach clock [dict keys $flops_by_clock] {
    if {![dict exists $chains_by_clock $clock]} {
      error "no scan chain is given for the flops on $clock"
    }
  }
  set report {}
  dict for {clock clock_chains} $chains_by_clock {
    if {![dict exists $flops_by_clock $clock]} {
      error "no scan flops on $clock"
    }
    set units [scan_units [dict get $flops_by_clock $clock]]
    set ordered [order_chains $units [llength $clock_chains] $band_height]
    foreach chain $clock_chains flops $ordered {
      lassign $chain clock_port scan_in scan_out
      set previous [[$block findBTerm $scan_in] getNet]
      foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$flop getName]__scan_q]
          [$flop findITerm QN] connect $previous
        }
      }
      if {$gate_enable ne ""} {
        set previous [gate_scan_out $scan_out $previous $gate_enable]
      }
      connect_scan_out $scan_out $previous
      lappend report "$scan_in -> $scan_out on $clock_port: [llength $flops] flops"
    }
  }
  puts "scan chains:\n  [join $report "\n  "]"
  return $report
}
