# 1.5 GHZ GRADE: EXTRACTION AS IN SIGN-OFF
# Sign-off extracts the final layout in OpenROAD, with the platform's rules
# and a resistance on each cut layer. The router's own extraction read the
# top's long wires up to 30 ps faster than sign-off in the 1.41 GHz grade
# (runs/top_signoff.rst, ninth run), and the rule store's worst endpoints
# 7.5 ps apart either way even with the cut resistances (runs/grade_1500.rst).
# In this grade every extraction of a stage is OpenROAD's, of the stage's
# DEF, by flow/grades/extract.tcl; the stage's next write_spef writes that
# SPEF.
rename extract_parasitics grade_router_extract_parasitics
rename write_spef grade_router_write_spef

proc extract_parasitics {args} {
  global build_dir
  set def $build_dir/grade_extract.def
  set spef $build_dir/grade_extract.spef
  file delete -force $spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) $::env(MACRO_LEFS)
  if {[catch {exec openroad -exit -no_splash flow/grades/extract.tcl > $build_dir/grade_extract.log 2>@1} error]} {
    error "extraction failed ($build_dir/grade_extract.log): $error"
  }
  if {![file exists $spef]} {
    error "extraction wrote no $spef"
  }
  set ::grade_extracted_spef $spef
}

proc write_spef {args} {
  if {[info exists ::grade_extracted_spef]} {
    file copy -force $::grade_extracted_spef [lindex $args end]
    unset ::grade_extracted_spef
  } else {
    uplevel 1 [list grade_router_write_spef {*}$args]
  }
}
