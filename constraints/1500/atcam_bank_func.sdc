# 1.5 GHz GRADE
# The 1.41 GHz grade's constraints with clk at 666 ps, every bound of one
# core period at 666 ps and, at the partitions, the port budgets derived
# again for 0.666 ns (port budget notes, section "1.5 GHz grade").

# CLOCK
create_clock -name clk -period 666 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode keeps the scan muxes and clock gate test pins on their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Scan data is ignored while scan_en is 0, and the top holds it low, so it starts no path.
set_case_analysis 0 [get_ports {scan_in[*]}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */ram_1r1w_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */ram_1r1w_128x64]

# SOURCE CLOCK REFERENCE
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# KEY FROM K1
set key_ports [get_ports {key_valid key_data[*]}]
set_input_delay {*}$outside -max 330 $key_ports
set_input_delay {*}$outside -min 0 $key_ports

# RESULT TO R1
set result_ports [get_ports {res_valid res_hit res_id[*]}]
set_output_delay {*}$outside -max 295 $result_ports
set_output_delay {*}$outside -min 0 $result_ports

# SOUTH BAND INPUTS
set band_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*] cfg_clear ins_valid ins_value[*] ins_mask[*] ins_id[*]}]
set_input_delay {*}$outside -max 405 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs
set_input_delay {*}$outside -max 295 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SOUTH BAND OUTPUTS
set band_outputs [get_ports {ack_valid ack_full ack_stash ack_slot[*] sts_stash_count[*] sts_overflow sts_empty}]
set_output_delay {*}$outside -max 375 $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# SCAN PORTS
# scan_out carries no data while scan_en is 0. It gets a nominal budget
# rather than a false path, so that functional mode needs no exception.
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
