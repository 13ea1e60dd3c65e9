source flow/lib/common.tcl

set view_dir $build_dir/views
file mkdir $view_dir

# LIBRARIES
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
read_db $build_dir/final.odb

# CONSTRAINTS
# The timing view counts a port's driving cell into every arc, and the top
# drives the partition pins with its own cells, so the view is written from a
# copy of the constraints without set_driving_cell.
set view_sdc $view_dir/${design}_$corner.sdc
set input [open $sdc_file]
set output [open $view_sdc w]
foreach line [split [read $input] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
# The abstract's settings come from the tool settings. They keep the real
# shapes near the outline, so that the top's router can reach the pins; a
# fully closed abstract reached 0.12 um past the outline over the pins.
if {$corner eq "slow"} {
  write_abstract_lef {*}$::env(ABSTRACT_LEF_ARGS) $view_dir/$design.lef
}
