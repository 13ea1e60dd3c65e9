/* Written by views/gen_ram_1r1w.py. */
library(ram_1r1w_128x64) {
    technology (cmos);
    delay_model : table_lookup;
    revision : 1.0;
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    pulling_resistance_unit : "1kohm";
    capacitive_load_unit (1,pf);
    nom_process : 1;
    nom_temperature : 25.000;
    nom_voltage : 0.7;
    operating_conditions(tt_0p7v_25c) {
        process : 1;
        temperature : 25.000;
        voltage : 0.7;
        tree_type : balanced_tree;
    }
    default_operating_conditions : tt_0p7v_25c;
    default_cell_leakage_power : 0;
    default_fanout_load : 1;
    default_inout_pin_cap : 0.0;
    default_input_pin_cap : 0.0;
    default_output_pin_cap : 0.0;
    default_max_transition : 0.227;
    slew_derate_from_library : 1.000;
    slew_lower_threshold_pct_fall : 20.000;
    slew_upper_threshold_pct_fall : 80.000;
    slew_lower_threshold_pct_rise : 20.000;
    slew_upper_threshold_pct_rise : 80.000;
    input_threshold_pct_fall : 50.000;
    input_threshold_pct_rise : 50.000;
    output_threshold_pct_fall : 50.000;
    output_threshold_pct_rise : 50.000;

    lu_table_template(ram_1r1w_128x64_out_delay) {
        variable_1 : input_net_transition;
        variable_2 : total_output_net_capacitance;
        index_1 ("1000, 1001");
        index_2 ("1000, 1001");
    }
    lu_table_template(ram_1r1w_128x64_out_slew) {
        variable_1 : total_output_net_capacitance;
        index_1 ("1000, 1001");
    }
    lu_table_template(ram_1r1w_128x64_constraint) {
        variable_1 : related_pin_transition;
        variable_2 : constrained_pin_transition;
        index_1 ("1000, 1001");
        index_2 ("1000, 1001");
    }
    power_lut_template(ram_1r1w_128x64_energy) {
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }

    type(dout1_bus) {
        base_type : array;
        data_type : bit;
        bit_width : 64;
        bit_from : 63;
        bit_to : 0;
        downto : true;
    }
    type(din0_bus) {
        base_type : array;
        data_type : bit;
        bit_width : 64;
        bit_from : 63;
        bit_to : 0;
        downto : true;
    }
    type(wmask0_bus) {
        base_type : array;
        data_type : bit;
        bit_width : 8;
        bit_from : 7;
        bit_to : 0;
        downto : true;
    }
    type(addr0_bus) {
        base_type : array;
        data_type : bit;
        bit_width : 7;
        bit_from : 6;
        bit_to : 0;
        downto : true;
    }
    type(addr1_bus) {
        base_type : array;
        data_type : bit;
        bit_width : 7;
        bit_from : 6;
        bit_to : 0;
        downto : true;
    }

    cell(ram_1r1w_128x64) {
        area : 361.152;
        interface_timing : true;
        memory() {
            type : ram;
            address_width : 7;
            word_width : 64;
        }
        cell_leakage_power : 128.900;
        bus(dout1) {
            bus_type : dout1_bus;
            direction : output;
            max_capacitance : 0.500;
            memory_read() {
                address : addr1;
            }
            timing() {
                related_pin : "clk1";
                timing_type : rising_edge;
                timing_sense : non_unate;
                cell_rise(ram_1r1w_128x64_out_delay) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.218, 0.218", "0.218, 0.218");
                }
                cell_fall(ram_1r1w_128x64_out_delay) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.218, 0.218", "0.218, 0.218");
                }
                rise_transition(ram_1r1w_128x64_out_slew) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
                fall_transition(ram_1r1w_128x64_out_slew) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
            }
        }
        bus(din0) {
            bus_type : din0_bus;
            direction : input;
            capacitance : 0.005;
            memory_write() {
                address : addr0;
                clocked_on : "clk0";
            }
            timing() {
                related_pin : "clk0";
                timing_type : setup_rising;
                rise_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            timing() {
                related_pin : "clk0";
                timing_type : hold_rising;
                rise_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            internal_power() {
                rise_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013");
                }
                fall_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013");
                }
            }
        }
        bus(wmask0) {
            bus_type : wmask0_bus;
            direction : input;
            capacitance : 0.005;
            timing() {
                related_pin : "clk0";
                timing_type : setup_rising;
                rise_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            timing() {
                related_pin : "clk0";
                timing_type : hold_rising;
                rise_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            internal_power() {
                rise_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013");
                }
                fall_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013");
                }
            }
        }
        bus(addr0) {
            bus_type : addr0_bus;
            direction : input;
            capacitance : 0.005;
            timing() {
                related_pin : "clk0";
                timing_type : setup_rising;
                rise_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            timing() {
                related_pin : "clk0";
                timing_type : hold_rising;
                rise_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            internal_power() {
                rise_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013");
                }
                fall_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013");
                }
            }
        }
        bus(addr1) {
            bus_type : addr1_bus;
            direction : input;
            capacitance : 0.005;
            timing() {
                related_pin : "clk1";
                timing_type : setup_rising;
                rise_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            timing() {
                related_pin : "clk1";
                timing_type : hold_rising;
                rise_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            internal_power() {
                rise_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013");
                }
                fall_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013");
                }
            }
        }
        pin(csb0) {
            direction : input;
            capacitance : 0.005;
            timing() {
                related_pin : "clk0";
                timing_type : setup_rising;
                rise_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            timing() {
                related_pin : "clk0";
                timing_type : hold_rising;
                rise_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            internal_power() {
                rise_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013");
                }
                fall_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013");
                }
            }
        }
        pin(csb1) {
            direction : input;
            capacitance : 0.005;
            timing() {
                related_pin : "clk1";
                timing_type : setup_rising;
                rise_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            timing() {
                related_pin : "clk1";
                timing_type : hold_rising;
                rise_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(ram_1r1w_128x64_constraint) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            internal_power() {
                rise_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013");
                }
                fall_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013");
                }
            }
        }
        pin(clk0) {
            direction : input;
            capacitance : 0.025;
            clock : true;
            min_period : 0.157;
            internal_power() {
                rise_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("1.345, 1.345");
                }
                fall_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("1.345, 1.345");
                }
            }
        }
        pin(clk1) {
            direction : input;
            capacitance : 0.025;
            clock : true;
            min_period : 0.157;
            internal_power() {
                rise_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("1.345, 1.345");
                }
                fall_power(ram_1r1w_128x64_energy) {
                    index_1 ("0.009, 0.227");
                    values ("1.345, 1.345");
                }
            }
        }
    }
}
