source flow/lib/common.tcl

# The timing view counts a port's driving cell into every arc, and the top
# drives the partition pins with its own cells, so the view is written from a
# copy of the constraints without set_driving_cell.
set view_sdc $build_dir/abstract_$corner.sdc
set input [open $sdc_file]
set output [open $view_sdc w]
foreach line [split [read $input] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output

load_stage place $view_sdc
estimate_parasitics -placement

# The abstract's settings come from the tool settings. They keep the real
# shapes near the outline, so that the top's router can reach the pins; a
# fully closed abstract reached 0.12 um past the outline over the pins.
if {$corner eq "slow"} {
  write_abstract_lef {*}$::env(ABSTRACT_LEF_ARGS) $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
