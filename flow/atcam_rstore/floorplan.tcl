lassign [core_box] core_left core_bottom core_right core_top

# MACRO ROW
# Value and mask macros of group g (u_ram 2g and 2g+1) form mirrored pairs
# along the north edge. The ID macro u_ram16 sits in the middle with its own
# channel on its west side, so the mover reads it from the centre of the row.
set id_macro [macro_by_index $ram_master 16]
set y [expr {$core_top - $macro_edge_offset - [macro_height $id_macro]}]
set x $core_left
for {set group 0} {$group < 8} {incr group} {
  if {$group == 4} {
    set x [expr {$x + $pin_channel}]
    place_macro_inst $id_macro $x $y R0
    set x [expr {$x + [macro_width $id_macro]}]
  }
  set value [macro_by_index $ram_master [expr {2 * $group}]]
  set mask [macro_by_index $ram_master [expr {2 * $group + 1}]]
  set x [place_mirrored_pair $value $mask $x $y $pin_channel]
}
if {$x > $core_right} {
  error "macro row ends at $x, beyond the core at $core_right"
}

# PINS
# Register access and mover commands come from the top region above the rule
# store, the insert bus and responses run in the south band.
pins_on_edge top 0 $die_width {cfg_* sts_* cmd_*}
pins_on_edge bottom 0 $die_width {ins_* ack_* rst_n scan_*}
set clock_x [on_track [expr {$die_width / 2.0}] 0.012 0.048]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.24}
