# ROUTER AGAINST SIGN-OFF
# The setup slack that the router's timer gives each endpoint of a list, on
# the level's final database at the slow corner, with the level's functional
# constraints and a SPEF (CORRELATE_SPEF): the final stage's extraction, or
# sign-off's own. The slack is written in the constraints' unit, ps. scripts/correlate.py takes the list from a sign-off run and
# compares the two.
source flow/lib/common.tcl

read_libraries
read_db $build_dir/final.odb
# The constraints are read on the extracted wires, since the port budgets'
# reference register is picked from the arrivals of the session that reads
# them, and the extraction again after them, since a load that they set is
# not timed until it is read again (as in the final stage).
read_spef $::env(CORRELATE_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(CORRELATE_SPEF)

set output [open $::env(CORRELATE_OUT) w]
set input [open $::env(CORRELATE_ENDPOINTS)]
foreach name [split [string trim [read $input]] "\n"] {
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {[llength $pin] != 1} {
    puts $output "$name\tmissing"
    continue
  }
  set paths [find_timing_paths -to $pin -path_delay max]
  if {[llength $paths] == 0} {
    puts $output "$name\tunconstrained"
    continue
  }
  puts $output [format "%s\t%.6f" $name [get_property [lindex $paths 0] slack]]
}
close $input
close $output
