set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# Sign-off reads the kit's sequential Liberty from copies without the
# condition on the clock gates' CLK to GCLK fall arc. With the kit's own
# files, OpenSTA leaves the registers behind the gates unclocked in shift.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}
foreach flavour {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_${date}
    if {[file exists $file.lib.gz]} {
      read_liberty $file.lib.gz
    } elseif {[file exists $::env(SIGNOFF_LIBERTY)$file.lib]} {
      read_liberty $::env(SIGNOFF_LIBERTY)$file.lib
    } else {
      error "sign-off holds no copy of $file.lib"
    }
  }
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
