# 1.5 GHz GRADE
# The 1.41 GHz grade's shift constraints, with every bound of one core
# period at 666 ps.

# CLOCKS
# The tester shifts both domains at 100 MHz, each chain on its own clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while it shifts, so the synchronizers take scan data only.
set_case_analysis 1 [get_ports rst_n]
# The tester holds both resets released while it shifts, so the synchronizers take scan data only.
set_case_analysis 1 [get_ports ring_rst_n]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CLK PORTS
# Scan chains 0 to 14 shift on clk and chain 15 on ring_clk. The tester and the chip's scan
# routing take 3 ns of the 10 ns cycle on each side of the block.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {key_valid key_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {res_valid res_hit res_id[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 3000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 3000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# RING_CLK PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RING_CLK TO CLK
set ring_to_core_syncs [get_cells {u_fifo.u_wr_gray_sync.stage[0]* u_ring_state_sync.stage[0]* u_regfile.u_ack_sync.stage[0]*}]
set fifo_head [get_cells {u_fifo.rd_data[*}]
# The FIFO write pointer (Gray), the ring reset state and the read acknowledge enter two-flop synchronizers, bounded to one core period.
set_max_delay 666 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_syncs
# A synchronizer's first stage has no hold relation to the other clock.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_syncs
# FIFO words are loaded into the head only after the synchronized write pointer shows them written, so one core period bounds them.
set_max_delay 666 -ignore_clock_latency -from [get_clocks ring_clk] -to $fifo_head
# The words stand still for at least two core cycles before the head loads them, so hold does not apply.
set_false_path -hold -from [get_clocks ring_clk] -to $fifo_head

# CLK TO RING_CLK
set core_to_ring_syncs [get_cells {u_fifo.u_rd_gray_sync.stage[0]* u_core_state_sync.stage[0]* u_ring_slave.u_toggle_sync.stage[0]*}]
set return_register [get_cells {u_ring_slave.return_data[*}]
# The FIFO read pointer (Gray), the core reset state and the read toggle enter two-flop synchronizers, bounded to one core period.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring_syncs
# A synchronizer's first stage has no hold relation to the other clock.
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_syncs
# Read data is held from its toggle until the acknowledge and loaded on the synchronized toggle, so one core period bounds it.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to $return_register
# The data stands still for at least two ring cycles before the return register loads it, so hold does not apply.
set_false_path -hold -from [get_clocks clk] -to $return_register
