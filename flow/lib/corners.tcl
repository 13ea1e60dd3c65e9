# SLOW AND FAST CORNERS
# Macro views with a typical corner only serve both corners. A partition's
# fast view is used at the top once it exists.
proc kit_libraries {corner} {
  global platform
  set libs {}
  foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set file $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}
      if {[file exists $file.lib.gz]} {
        lappend libs $file.lib.gz
      } else {
        lappend libs $file.lib
      }
    }
  }
  return $libs
}

# A routed partition's own views, under views/ beside its build, take the
# place of the placed abstract that the top was floorplanned with.
proc routed_view {file} {
  set view [file join [file dirname $file] views [file tail $file]]
  if {[file exists $view]} {
    return $view
  }
  return $file
}

proc macro_libraries {corner} {
  set libs {}
  foreach lib $::env(MACRO_LIBS) {
    regsub {_slow\.lib$} $lib _$corner.lib view
    if {[file exists [routed_view $view]]} {
      lappend libs [routed_view $view]
    } elseif {[file exists $view]} {
      lappend libs $view
    } else {
      lappend libs $lib
    }
  }
  return $libs
}

proc read_corner_libraries {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef [routed_view $lef]
  }
  define_corners slow fast
  foreach lib [concat [kit_libraries SS] [macro_libraries slow]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [kit_libraries FF] [macro_libraries fast]] {
    read_liberty -corner fast $lib
  }
}

# The functional constraints time the scenes slow and fast, and the shift
# constraints two scenes of their own, so that repair sees both modes. The
# first mode named takes over the session's default mode, so func comes
# first.
proc read_modes {} {
  global sdc_file platform
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $::env(SDC_SHIFT)
  if {[lsearch [lmap scene [sta::scenes] {$scene name}] shift_slow] < 0} {
    define_scene shift_slow -mode shift -liberty [concat [kit_libraries SS] [macro_libraries slow]]
    define_scene shift_fast -mode shift -liberty [concat [kit_libraries FF] [macro_libraries fast]]
  }
  source $platform/setRC.tcl
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
}

proc load_corner_stage {stage} {
  global build_dir
  read_corner_libraries
  read_db $build_dir/$stage.odb
  if {$stage ni {floorplan place}} {
    set ::clock_tree_built 1
  }
  read_modes
  if {$stage ni {floorplan place}} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use [barred_cells]
  if {[info exists ::level_dont_use]} {
    set_dont_use [get_lib_cells $::level_dont_use]
  }
}

# Sign-off times a built tree against the mean arrival at the registers, so
# the constraints are read again once the tree stands.
proc read_timing_after_tree {} {
  set ::clock_tree_built 1
  read_modes
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE TREE
# Case analysis holds scan_en in both modes, so the timer gives the nets of
# its tree no slew and repairs shrink their cells to the smallest buffer,
# which sign-off then finds over the slew limit. The tree is repaired with
# the case analysis lifted, and the constraints are read again after.
proc repair_scan_enable_tree {port} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $port]
  }
  set_mode func
  repair_design -case_ports
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_timing_after_tree
  } else {
    read_modes
  }
}

# SLVT SHARE
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

proc report_stage_summary {stage} {
  global build_dir
  report_timing_summary $stage
  set file [open $build_dir/reports/${stage}_summary.rpt w]
  puts $file "setup_wns [sta::worst_slack -max]"
  puts $file "setup_tns [sta::total_negative_slack -max]"
  puts $file "hold_wns [sta::worst_slack -min]"
  puts $file "slvt_share [format %.4f [slvt_share]]"
  close $file
  report_worst_slack -min -digits 1 >> $build_dir/reports/${stage}_timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/${stage}_electrical.rpt
  report_cell_usage > $build_dir/reports/${stage}_cells.rpt
}

# PORT BUFFERS
# Every output port gets a buffer of its own. The floorplan's port buffers
# leave out ports that case analysis holds constant, such as scan outputs
# gated by scan_en, and repair can take others out.
proc buffer_bare_outputs {cell} {
  set added 0
  foreach port [get_ports -quiet -filter "direction == output"] {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} [get_property [get_cells -of_objects $drivers] ref_name]]} {
      continue
    }
    incr added
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $port] -buffer_name port_buffer_$added \
      -net_name port_buffer_${added}_net
  }
  puts "port buffers added: $added"
}
