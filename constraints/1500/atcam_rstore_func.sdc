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
set_case_analysis 0 [get_ports scan_in]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# SOURCE CLOCK REFERENCE
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SOUTH BAND INPUTS
set access_ports [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set command_ports [get_ports {cmd_valid cmd_op[*] cmd_entry[*] cmd_bank[*]}]
set response_ports [get_ports {ack_valid[*] ack_full[*] ack_stash[*] ack_slot[*]}]
set_input_delay {*}$outside -max 295 $access_ports
set_input_delay {*}$outside -min 0 $access_ports
set_input_delay {*}$outside -max 320 $command_ports
set_input_delay {*}$outside -min 0 $command_ports
set_input_delay {*}$outside -max 405 $response_ports
set_input_delay {*}$outside -min 0 $response_ports
set_input_delay {*}$outside -max 295 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SOUTH BAND OUTPUTS
set band_outputs [get_ports {sts_rvalid sts_rdata[*] sts_busy sts_done sts_result[*] sts_ack_stash sts_ack_slot[*] ins_valid[*] ins_value[*] ins_mask[*] ins_id[*]}]
set_output_delay {*}$outside -max 375 $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# SCAN PORTS
# scan_out carries no data while scan_en is 0. It gets a nominal budget
# rather than a false path, so that functional mode needs no exception.
set_output_delay {*}$outside -max 100 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
