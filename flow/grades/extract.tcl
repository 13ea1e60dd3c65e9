# EXTRACTION AS IN SIGN-OFF
# OpenROAD's own extraction of a DEF (EXTRACT_DEF) to a SPEF (EXTRACT_SPEF),
# with the platform's rules and a resistance on each cut layer from the
# platform's via figures (its RC settings, in kilohms), as sign-off extracts
# the final layout. A speed grade's stages call it in place of the router's
# extraction (flow/grades/GRADE/lib/common.tcl).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set handle [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "cut layer $name is not in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $handle
if {$cuts == 0} {
  error "no via resistance found in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extracted $::env(EXTRACT_DEF) with $cuts cut resistances"
