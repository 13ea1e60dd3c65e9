lassign [core_box] core_left core_bottom core_right core_top

# PARTITIONS
# Banks 0 to 3 then the rule store, west to east, on the south band. The
# rows left in the channels between them are narrower than the tap limit of
# the tap step, which removes them, so the channels hold no top logic.
set x [expr {$west_width + $channel}]
for {set bank 0} {$bank < 4} {incr bank} {
  set inst [[ord::get_db_block] findInst u_bank$bank]
  place_macro_inst $inst $x $south_band R0
  set x [expr {$x + $bank_width + $channel}]
}
place_macro_inst [[ord::get_db_block] findInst u_rstore] $x $south_band R0

# REGIONS
# The ring side keeps to the west region beside the ring pins.
set third [expr {$die_width / 3.0}]
hold_in_region west [list 0 $core_bottom [expr {$west_width - $macro_halo}] $core_top] {
  u_fifo.* u_ring_slave.* u_regfile.* u_core_reset_sync.* u_ring_reset_sync.*
  u_core_state_sync.* u_ring_state_sync.*
}

# Each column's registers that face its bank are held in the south band
# under the bank's pins, and K1 in the north band above it. The placer keeps
# every other cell, repair buffers and clock buffers included, out of these
# boxes, so each box takes only the half of its band next to the pins.
set band_middle [expr {$south_band / 2.0}]
set band_top [expr {$south_band - $macro_halo}]
set north_bottom [expr {$south_band + $bank_height + $macro_halo}]
set north_middle 159.6 ;# below the trunk row
set rstore_pins_east 930.0 ;# past the rule store's south pins
set bank_registers {west_ins_* east_ack_* east_cfg_* west_stash_count* west_overflow* west_empty*
  u_ins_gate.* rst_repeat_n*}
set bus_registers {east_rs_cfg_* east_cmd_* west_sts_* u_wdata_gate.* u_rdata_gate.*}

# K0 feeds all four K1 registers, so the outer K1 boxes take the half of
# their bank's span that faces K0. K1 of banks 1 and 2 stay over the key pins.
set key_spans {{100 164} {60 164} {60 164} {10 90}}
for {set column 0} {$column < 4} {incr column} {
  set bank_x [expr {$west_width + $channel + $column * ($bank_width + $channel)}]
  set east [expr {$column < 3 ? $bank_x + 160 : $rstore_pins_east}]
  set prefix "g_column\\\[$column\\\].u_column."
  hold_in_region column$column [list [expr {$bank_x + 50}] $band_middle $east $band_top] \
    [lmap name $bank_registers {string cat $prefix $name}]
  lassign [lindex $key_spans $column] key_west key_east
  hold_in_region key$column [list [expr {$bank_x + $key_west}] $north_bottom [expr {$bank_x + $key_east}] $north_middle] \
    [list "u_key_dist.g_k1\\\[$column\\\].*"]
}

# K0 sits at the east end of the key pins, in the upper half of the north
# band, between the first two bus stages.
hold_in_region key_input {285.0 161.0 380.0 164.9} {u_key_dist.k0_* u_key_dist.u_k0_gate.*}

# The first reset register of each column sits halfway between the west
# region and the column's loads, in the gaps that the column boxes leave.
set reset_x {70.0 192.0 244.0 386.0}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $reset_x $column]
  hold_in_region reset$column [list $x $band_middle [expr {$x + 8.0}] $band_top] \
    [list "g_column\\\[$column\\\].u_column.rst_stage_n*"]
}
hold_in_region reset_rstore [list 884.0 $core_bottom 894.0 [expr {$band_middle - 0.1}]] {rstore_rst_n*}

# R1, the merge and O are held together under the result pins, so that the
# four-way compare from R1 to the merge register runs over short wires. The
# banks' result outputs leave from registers and carry the long wires to R1.
hold_in_region merge [list 285.0 $core_bottom 325.0 [expr {$band_middle - 0.1}]] {u_merge.*}

# The rule store bus runs from the register file through every column to
# the rule store's north pins. The last column's stage sits above the rule
# store by those pins, and the other stages are spaced along the north band
# between it and the west region, above the trunk row. The first stage is
# nearer the west region, because the register file's read multiplexer
# follows it in the same cycle.
set bus_middles {170.0 430.0 660.0}
for {set column 0} {$column < 3} {incr column} {
  set middle [lindex $bus_middles $column]
  hold_in_region bus$column [list [expr {$middle - 45}] 161.0 [expr {$middle + 45}] $core_top] \
    [lmap name $bus_registers {string cat "g_column\\\[$column\\\].u_column." $name}]
}
set rstore_top [expr {$south_band + $rstore_height + $macro_halo}]
hold_in_region bus3 [list 840.0 $rstore_top 940.0 [expr {$rstore_top + 14}]] \
  [lmap name $bus_registers {string cat {g_column\[3\].u_column.} $name}]

# PINS
pins_on_edge top 0 $third {key_valid key_data*}
pins_on_edge bottom 0 $third {res_valid res_hit res_id*}
pins_on_edge left 0 $die_height {ring_* rst_n ring_rst_n scan_*}
set clock_x [on_track [expr {$die_width / 2.0}] 0.016 0.064]
place_pin -pin_name clk -layer M7 -location [list $clock_x $die_height] -pin_size {0.032 0.32}

# The pin is placed centred on the edge, so half of it lies outside the die.
# It is moved down by its overhang, read from the placed shape, so that it
# lies inside the outline and touches the north edge.
set die_top [[[ord::get_db_block] getDieArea] yMax]
set clock_top [[[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox] yMax]
set overhang [ord::dbu_to_microns [expr {$clock_top - $die_top}]]
place_pin -pin_name clk -layer M7 -location [list $clock_x [expr {$die_height - $overhang}]] -pin_size {0.032 0.32}
