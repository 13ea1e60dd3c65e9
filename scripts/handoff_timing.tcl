set views $::env(HANDOFF_VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)

# LIBRARIES
# The cell and memory Liberty that sign-off's own session of this mode and
# corner read, taken from its script, since sign-off may read copies of the
# kit's files. The partitions' views come from the hand-off.
set script [open $::env(SIGNOFF_STA)]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\n]*)\]} $text -> listed]} {
  error "no Liberty list in $::env(SIGNOFF_STA)"
}
foreach {quoted lib} [regexp -all -inline {"([^"]+)"} $listed] {
  if {[string match *atcam_bank_*.lib $lib] || [string match *atcam_rstore_*.lib $lib]} {
    continue
  }
  if {![file exists $lib]} {
    error "sign-off's Liberty $lib is missing"
  }
  read_liberty $lib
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
