# BANK MEMORY CLOCKS
# The memories' clock arrivals against the registers that capture their read
# data (the way-hit registers) and those that launch their inputs (bucket
# fold and grant), and the worst setup and hold slack into and out of the
# memories, on the routed bank with its final extraction, at one corner
# (CORNER: slow or fast) in a session of its own. Written to
# MACRO_CLOCK_REPORT.
source flow/lib/common.tcl

read_libraries
read_db $build_dir/final.odb
# The constraints are read on the extracted wires, since the port budgets'
# reference register is picked from the arrivals of the session that reads
# them, and the extraction again after them, since a load that they set is
# not timed until it is read again (as in the final stage).
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

proc spread {name values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "%-34s %5d pins  mean %7.1f  min %7.1f  max %7.1f ps" $name [llength $values] $mean $low $high]
}

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%7.1f ps  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc pins_of {cells pattern} {
  set pins {}
  foreach cell $cells {
    set name [string map {\[ \\\[ \] \\\]} [get_full_name $cell]]
    foreach pin [get_pins -quiet $name/$pattern] {
      lappend pins $pin
    }
  }
  return $pins
}

set memories [get_cells -filter "ref_name == ram_1r1w_128x64" *]
set memory_clocks [pins_of $memories clk*]
set memory_outputs [pins_of $memories dout*]
set memory_inputs [concat [pins_of $memories addr*] [pins_of $memories din*] [pins_of $memories csb*] [pins_of $memories wmask*]]
set capture [pins_of [get_cells {u_ways.b3_hit*}] CLK]
set launch [pins_of [get_cells {u_insert.fold_bucket* u_allocator.grant*}] CLK]
foreach {name pins} [list memories $memory_clocks capture $capture launch $launch] {
  if {[llength $pins] == 0} {
    error "no $name clock pins"
  }
}

set report [open $::env(MACRO_CLOCK_REPORT) w]
puts $report "corner $corner, [llength $memories] memories"
puts $report [spread "memory clock pins" [arrivals $memory_clocks]]
puts $report [spread "way-hit registers (capture)" [arrivals $capture]]
puts $report [spread "fold and grant registers (launch)" [arrivals $launch]]
puts $report "setup out of the memories: [worst max -through $memory_outputs]"
puts $report "setup into the memories:   [worst max -to $memory_inputs]"
puts $report "hold out of the memories:  [worst min -through $memory_outputs]"
puts $report "hold into the memories:    [worst min -to $memory_inputs]"
close $report
