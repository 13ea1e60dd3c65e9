set platform $::env(PLATFORM_DIR)
set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

proc kit_libraries {tag} {
  global platform
  set libs {}
  foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set file $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}
      if {[file exists $file.lib.gz]} {
        lappend libs $file.lib.gz
      } else {
        lappend libs $file.lib
      }
    }
  }
  return $libs
}

# TOP ESTIMATE
# Until the top is routed it has no extraction. Its latest database is then
# written out as a netlist, with the parasitics that the global routes give.
if {$::env(FLAT_STEP) eq "estimate"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(FLAT_TOP_LEFS) {
    read_lef $lef
  }
  foreach lib [concat [kit_libraries SS] $::env(FLAT_TOP_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(FLAT_TOP_DB)
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  estimate_parasitics -global_routing -spef_file $::env(FLAT_TOP_SPEF)
  write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FLAT_TOP_NETLIST)
  exit 0
}

# LIBRARIES
# No LEF is read, so the hierarchy is linked from Liberty for timing only.
foreach lib [concat [kit_libraries $corner_tag] $::env(FLAT_MEMORY_LIBS)] {
  read_liberty $lib
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# PARASITICS
# Each partition copy gets its own level's extraction under its instance.
set report [open $::env(FLAT_REPORT) w]
puts $report "### SECTION parasitics"
foreach {instance spef} $::env(FLAT_SPEFS) {
  set spef [string map [list %CORNER% $corner_tag] $spef]
  if {![file exists $spef]} {
    puts $report "missing $instance $spef"
    close $report
    error "no SPEF for $instance: $spef"
  }
  if {$instance eq $top} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  puts $report "spef $instance $spef"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line]} {
    continue
  }
  set level $top
  foreach {instance spef} $::env(FLAT_SPEFS) {
    if {[string match $instance/* $line]} {
      set level $instance
    }
  }
  dict lappend unannotated $level $line
}
foreach {instance spef} $::env(FLAT_SPEFS) {
  set count [expr {[dict exists $unannotated $instance] ? [llength [dict get $unannotated $instance]] : 0}]
  puts $report "unannotated $instance $count"
  if {$count} {
    puts $report "  first [lindex [dict get $unannotated $instance] 0]"
  }
}
puts $report "### END parasitics"

proc section {name body} {
  global report
  uplevel 1 [list with_output_to_variable section_text $body]
  upvar 1 section_text text
  puts $report "### SECTION $name"
  puts $report [string trimright $text]
  puts $report "### END $name"
}

# CONSTRAINTS
# The top's constraints do not name the memories, which have a typical view
# only. Their 10% derate comes from the partitions' own constraints.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach master $::env(FLAT_TYPICAL_ONLY) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# The clock report goes on from here with the same design.
if {$::env(FLAT_STEP) eq "link"} {
  return
}

# WHOLE DESIGN
section setup {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
section hold {
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# PATHS ACROSS PARTITION EDGES
# The clock pin is left out, since the tree is reported on its own.
set partitions {}
foreach {instance spef} $::env(FLAT_SPEFS) {
  if {$instance ne $top} {
    lappend partitions $instance
  }
}
foreach instance $partitions {
  foreach direction {input output} {
    set edge_pins {}
    foreach pin [get_pins $instance/* -filter "direction == $direction"] {
      if {[get_name $pin] ne "clk"} {
        lappend edge_pins $pin
      }
    }
    foreach {check delay} {setup max hold min} {
      section "$check $instance $direction" {
        report_checks -path_delay $delay -through $edge_pins -group_path_count 3 \
          -endpoint_path_count 1 -fields {slew cap} -digits 1
      }
    }
  }
}

# PATHS WITHIN EACH LEVEL
# Both ends in one level, for comparison with that level's own sign-off.
set own_cells [get_cells * -filter "is_hierarchical == 0"]
foreach {check delay} {setup max hold min} {
  section "$check $top within" {
    report_checks -path_delay $delay -from [concat $own_cells [all_inputs]] \
      -to [concat $own_cells [all_outputs]] -group_path_count 1 -digits 1
  }
}
foreach instance $partitions {
  set inner_cells [get_cells $instance/*]
  foreach {check delay} {setup max hold min} {
    section "$check $instance within" {
      report_checks -path_delay $delay -from $inner_cells -to $inner_cells -group_path_count 1 -digits 1
    }
  }
}
close $report
