read_db $::env(LAYOUT_DB)

# SCAN OUTPUTS
# The chains are compared in functional mode only, so the scan outputs are
# taken off this copy as they are taken off the reference.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match $::env(REMOVED_PORT) $name] || [string match "$::env(REMOVED_PORT)\\\[*" $name]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "removed $removed scan output bits"

write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST)
