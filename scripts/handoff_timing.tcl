set views $::env(HANDOFF_VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# Sign-off reads the kit's sequential Liberty from copies without the
# condition on the clock gates' CLK to GCLK fall arc. With the kit's own
# files, OpenSTA leaves the registers behind the gates unclocked in shift.
foreach flavour {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_${date}
    if {[file exists $file.lib.gz]} {
      read_liberty $file.lib.gz
    } elseif {[file exists $::env(SIGNOFF_LIBERTY)$file.lib]} {
      read_liberty $::env(SIGNOFF_LIBERTY)$file.lib
    } else {
      error "sign-off holds no copy of $file.lib"
    }
  }
}
foreach partition {atcam_bank atcam_rstore} {
  read_liberty $views/${partition}_$corner.lib
}

# DESIGN
read_verilog $views/atcam.v
link_design atcam
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Sign-off times with on-chip variation and with recovery, removal and
# clock gating checks, which are timer settings rather than constraints.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ENDPOINT SLACKS
# One line a timing endpoint with its worst path's startpoint, in ps.
set out [open $::env(HANDOFF_SLACKS) w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $out [join [list slack $side [format %.4f [get_property $end slack]] $endpoint $startpoint] \t]
  }
}

puts $out end
close $out
