# 1.5 GHz GRADE
# The 1.41 GHz grade's constraints with clk at 666 ps, every bound of one
# core period at 666 ps and, at the partitions, the port budgets derived
# again for 0.666 ns (port budget notes, section "1.5 GHz grade").

# CLOCKS
create_clock -name clk -period 666 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode keeps the scan muxes and clock gate test pins on their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Scan data is ignored while scan_en is 0, and the test controller holds it low, so it starts no path.
set_case_analysis 0 [get_ports {scan_in[*]}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CLK PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set key_ports [get_ports {key_valid key_data[*]}]
set result_ports [get_ports {res_valid res_hit res_id[*]}]
set_input_delay {*}$outside -max 285 $key_ports
set_input_delay {*}$outside -min 0 $key_ports
set_output_delay {*}$outside -max 320 $result_ports
set_output_delay {*}$outside -min 0 $result_ports

# RING_CLK PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_in_ports [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out_ports [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2000 $ring_in_ports
set_input_delay {*}$ring_outside -min 0 $ring_in_ports
set_output_delay {*}$ring_outside -max 2000 $ring_out_ports
set_output_delay {*}$ring_outside -min 0 $ring_out_ports

# SCAN PORTS
# scan_out carries no data while scan_en is 0. It gets a nominal budget
# rather than a false path, so that functional mode needs no exception.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$outside -max 100 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# The last chain runs on the ring clock, so its output counts from that clock.
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# RESET PINS
# rst_n is asynchronous and only reaches its two-flop synchronizer, so its wire is bounded to one core period.
set_max_delay 666 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves the hold side of the raw reset pin.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and only reaches its two-flop synchronizer, so its wire is bounded to one core period.
set_max_delay 666 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer resolves the hold side of the raw reset pin.
set_false_path -hold -from [get_ports ring_rst_n]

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
