# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. M5 and M6 straps run over the whole
# outline, macros included, so that each macro's M4 supply pins meet M5
# straps above them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.5 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 STRAPS
# Vias between M6 and M7 get a wider cut pitch than pdngen's default,
# because its cuts stand closer than the V6 spacing rule allows.
set m6_m7_cut_pitch {0.34 0.08}
if {[info exists m7_pitch]} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset 2.0 -extend_to_boundary
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}

# MACRO GRID
# Memories join the M5 straps over them through their M4 pins. Partitions
# at the top join the M7 straps through their M6 pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $grid_macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
if {[info exists m7_pitch]} {
  add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
} else {
  add_pdn_connect -grid macros -layers {M4 M5}
}
