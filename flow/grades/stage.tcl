# SPEED GRADE STAGE
# Runs one of the flow's stage scripts (GRADE_STAGE) for a speed grade whose
# own settings lie in GRADE_DIR. Each time the stage sources a flow script
# flow/DIR/NAME.tcl, the grade's GRADE_DIR/DIR/NAME.tcl, where there is one,
# is sourced right after it. A grade file therefore holds only what the grade
# changes, and the 1.41 GHz grade, which has no grade folder, runs the flow's
# scripts alone.
set grade_dir $::env(GRADE_DIR)
rename source grade_base_source
proc source {args} {
  set file [lindex $args end]
  set result [uplevel 1 [list grade_base_source {*}$args]]
  if {[regexp {^flow/([A-Za-z0-9_]+)/([A-Za-z0-9_]+\.tcl)$} $file -> folder name]} {
    set grade_file $::grade_dir/$folder/$name
    if {[file exists $grade_file]} {
      puts "grade settings: $grade_file"
      uplevel 1 [list grade_base_source $grade_file]
    }
  }
  return $result
}
source $::env(GRADE_STAGE)
