set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)/$design
set sdc_file $::env(SDC_FILE)

# KIT VIEWS
# Layout runs at the slow corner. The partition views are also written at
# the typical and fast corners, one corner a session.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set lib_files {}
foreach {flavour tag} {RVT R LVT L SLVT SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_${date}
    if {[file exists $file.lib.gz]} {
      lappend lib_files $file.lib.gz
    } else {
      lappend lib_files $file.lib
    }
  }
}

set site asap7sc7p5t
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R

# Cells barred as in synthesis, but for the hold buffers (HB*), which hold
# repair on the macro inputs needs, and the scan flops of the scan swap. A
# level may bar more (extra_dont_use in its setup).
proc barred_cells {} {
  global extra_dont_use
  set patterns {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICGx[2-8]*}
  set extra {}
  if {[info exists extra_dont_use]} {
    set extra $extra_dont_use
  }
  set barred {}
  foreach lib_cell [get_lib_cells *] {
    set name [get_name $lib_cell]
    set matched 0
    foreach pattern $extra {
      set matched [expr {$matched || [string match $pattern $name]}]
    }
    if {![string match HB* $name]} {
      foreach pattern $patterns {
        set matched [expr {$matched || [string match $pattern $name]}]
      }
    }
    if {$matched} {
      lappend barred $lib_cell
    }
  }
  return $barred
}

proc read_libraries {} {
  global tech_lef cell_lefs lib_files
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $lib_files {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

proc read_timing {{constraints ""}} {
  global sdc_file platform
  if {$constraints eq ""} {
    set constraints $sdc_file
  }
  read_sdc $constraints
  source $platform/setRC.tcl
  set_dont_use [barred_cells]
}

proc load_stage {stage {constraints ""}} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
  read_timing $constraints
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc report_timing_summary {stage} {
  global build_dir
  set file $build_dir/reports/${stage}_timing.rpt
  file mkdir $build_dir/reports
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}
