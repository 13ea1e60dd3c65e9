source flow/lib/common.tcl

# NETLIST
read_libraries
read_verilog $::env(ECO_NETLIST)
link_design $design

write_db $::env(ECO_DB)
