lassign [core_box] core_left core_bottom core_right core_top

# VALUE AND MASK MACROS
# u_ram0..15 form two rows of four mirrored pairs, even pairs along the
# south edge and odd pairs along the north edge, so each column holds one
# way. The gaps between pairs are too narrow for taps, and the tap step
# removes their rows.
set pair_width [expr {2 * 16.72 + $pin_channel}]
set pair_gap [expr {($core_right - $core_left - 4 * $pair_width) / 3.0}]
for {set pair 0} {$pair < 8} {incr pair} {
  set column [expr {$pair / 2}]
  set x [expr {$core_left + $column * ($pair_width + $pair_gap)}]
  set west [macro_by_index $ram_master [expr {2 * $pair}]]
  set east [macro_by_index $ram_master [expr {2 * $pair + 1}]]
  if {$pair % 2 == 0} {
    set y [expr {$core_bottom + $macro_edge_offset}]
  } else {
    set y [expr {$core_top - $macro_edge_offset - [macro_height $west]}]
  }
  place_mirrored_pair $west $east $x $y $pin_channel
}

# ID MACRO
# u_ram16 sits in the middle of the core, pins facing west towards the
# compare logic.
set id_macro [macro_by_index $ram_master 16]
set x [expr {($die_width - [macro_width $id_macro]) / 2.0}]
set y [expr {($die_height - [macro_height $id_macro]) / 2.0}]
place_macro_inst $id_macro $x $y R0

# PINS
pins_on_edge top 0 $die_width {key_valid key_data*}
pins_on_edge bottom 0 $die_width {ins_* ack_* res_* sts_* cfg_* rst_n scan_*}
set clock_x [on_track [expr {$die_width / 2.0}] 0.012 0.048]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.24}
