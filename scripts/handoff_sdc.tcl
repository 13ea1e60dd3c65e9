set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# LAYOUT VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}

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
foreach lib $::env(PARTITION_LIBS) {
  if {![string match *_$corner.lib $lib]} {
    error "no $corner view of the partition behind $lib"
  }
  read_liberty $lib
}

# DESIGN
# OpenROAD reads the routed DEF, since the router's database has a newer
# schema. The parasitics are read before the constraints, so that the mean
# arrival is taken on the extracted tree.
read_def $::env(TOP_DEF)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# HAND-OFF CONSTRAINTS
# write_sdc writes the reference pin that at_mean_arrival chose at this
# corner, so the file needs no helper.
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)
