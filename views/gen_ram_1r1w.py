#!/usr/bin/env python3
import argparse
from pathlib import Path

NAME = "ram_1r1w_128x64"
WORDS = 128
BITS = 64
ADDRESS_BITS = 7
MASK_BITS = BITS // 8

# KIT FIGURES
# Typed in from the kit's fakeram7_128x64 LEF and NLDM Liberty (typical corner only).
WIDTH = 16.720
HEIGHT = 21.600
PIN_SIZE = 0.024
FIRST_PIN = 0.048
SUPPLY_START = 0.048
SUPPLY_WIDTH = 0.096
SUPPLY_PITCH = 0.768
SUPPLY_STRIPES = 28
CLOCK_CAPACITANCE = 0.025
INPUT_CAPACITANCE = 0.005
MAX_CAPACITANCE = 0.500
MAX_TRANSITION = 0.227
CLOCK_TO_OUTPUT = 0.218
SETUP = 0.050
HOLD = 0.050
MIN_PERIOD = 0.157
SLEWS = (0.009, 0.227)
LOADS = (0.005, 0.500)
CLOCK_ENERGY = 1.345
PIN_ENERGY = 0.013
LEAKAGE = 128.900

# The two ports need 154 signal pins, which do not fit on the 21.6 um edge at the
# kit's pitch of 0.144 um, so pins sit on every second M4 track (0.096 um) and a
# group gap of seven pitches separates the pin groups.
M4_TRACK = 0.048
PIN_PITCH = 2 * M4_TRACK
GROUP_GAP = 7 * PIN_PITCH


def buses():
    """Pin groups in edge order from the bottom: (name, width, direction, clock)."""
    return [
        ("dout1", BITS, "output", "clk1"),
        ("din0", BITS, "input", "clk0"),
        ("wmask0", MASK_BITS, "input", "clk0"),
        ("addr0", ADDRESS_BITS, "input", "clk0"),
        ("addr1", ADDRESS_BITS, "input", "clk1"),
        ("csb0", 1, "input", "clk0"),
        ("csb1", 1, "input", "clk1"),
        ("clk0", 1, "input", None),
        ("clk1", 1, "input", None),
    ]


def pin_names(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width)]


def pin_places():
    places = []
    y = FIRST_PIN
    for group, (name, width, direction, _) in enumerate(buses()):
        if group:
            y += GROUP_GAP - PIN_PITCH
        for pin in pin_names(name, width):
            places.append((pin, direction, y))
            y += PIN_PITCH
    top = places[-1][2] + PIN_SIZE
    if top > HEIGHT - FIRST_PIN:
        raise SystemExit(f"pins reach {top:.3f} um on a {HEIGHT:.3f} um edge")
    return places


# LEF

def rect(x0, y0, x1, y1):
    return f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def lef_text():
    lines = [
        "# Written by views/gen_ram_1r1w.py.",
        "VERSION 5.7 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {NAME}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {NAME} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y R90 ;",
    ]

    for pin, direction, y in pin_places():
        lines += [
            f"  PIN {pin}",
            f"    DIRECTION {direction.upper()} ;",
            "    USE SIGNAL ;",
            "    SHAPE ABUTMENT ;",
            "    PORT",
            "      LAYER M4 ;",
            rect(0.0, y, PIN_SIZE, y + PIN_SIZE),
            "    END",
            f"  END {pin}",
        ]

    # Supply stripes alternate VSS and VDD up the macro, as in the kit's view.
    for supply, use, offset in (("VSS", "GROUND", 0.0), ("VDD", "POWER", SUPPLY_PITCH / 2)):
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M4 ;"]
        for stripe in range(SUPPLY_STRIPES):
            y = offset + stripe * SUPPLY_PITCH
            lines.append(rect(SUPPLY_START, y, WIDTH - SUPPLY_START, y + SUPPLY_WIDTH))
        lines += ["    END", f"  END {supply}"]

    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", rect(0.0, 0.0, WIDTH, HEIGHT)[2:]]
    lines += ["  END", f"END {NAME}", "", "END LIBRARY", ""]
    return "\n".join(lines)


# LIBERTY

def pair(values):
    return f'"{values[0]:.3f}, {values[1]:.3f}"'


def table(kind, template, value, index_2=None):
    body = [f"            {kind}({template}) {{", f"                index_1 ({pair(SLEWS)});"]
    if index_2:
        body.append(f"                index_2 ({pair(index_2)});")
        body.append(f"                values ({pair((value, value))}, {pair((value, value))});")
    else:
        body.append(f"                values ({pair((value, value))});")
    body.append("            }")
    return body


def constraint(clock, kind, value):
    lines = ["        timing() {", f"            related_pin : \"{clock}\";", f"            timing_type : {kind};"]
    for edge in ("rise_constraint", "fall_constraint"):
        lines += table(edge, f"{NAME}_constraint", value, SLEWS)
    return lines + ["        }"]


def energy(template, value):
    lines = ["        internal_power() {"]
    for edge in ("rise_power", "fall_power"):
        lines += table(edge, template, value)
    return lines + ["        }"]


def liberty_text():
    lines = [
        "/* Written by views/gen_ram_1r1w.py. */",
        f"library({NAME}) {{",
        "    technology (cmos);",
        "    delay_model : table_lookup;",
        "    revision : 1.0;",
        '    time_unit : "1ns";',
        '    voltage_unit : "1V";',
        '    current_unit : "1uA";',
        '    leakage_power_unit : "1uW";',
        '    pulling_resistance_unit : "1kohm";',
        "    capacitive_load_unit (1,pf);",
        "    nom_process : 1;",
        "    nom_temperature : 25.000;",
        "    nom_voltage : 0.7;",
        "    operating_conditions(tt_0p7v_25c) {",
        "        process : 1;",
        "        temperature : 25.000;",
        "        voltage : 0.7;",
        "        tree_type : balanced_tree;",
        "    }",
        "    default_operating_conditions : tt_0p7v_25c;",
        "    default_cell_leakage_power : 0;",
        "    default_fanout_load : 1;",
        "    default_inout_pin_cap : 0.0;",
        "    default_input_pin_cap : 0.0;",
        "    default_output_pin_cap : 0.0;",
        f"    default_max_transition : {MAX_TRANSITION:.3f};",
        "    slew_derate_from_library : 1.000;",
        "    slew_lower_threshold_pct_fall : 20.000;",
        "    slew_upper_threshold_pct_fall : 80.000;",
        "    slew_lower_threshold_pct_rise : 20.000;",
        "    slew_upper_threshold_pct_rise : 80.000;",
        "    input_threshold_pct_fall : 50.000;",
        "    input_threshold_pct_rise : 50.000;",
        "    output_threshold_pct_fall : 50.000;",
        "    output_threshold_pct_rise : 50.000;",
        "",
        f"    lu_table_template({NAME}_out_delay) {{",
        "        variable_1 : input_net_transition;",
        "        variable_2 : total_output_net_capacitance;",
        '        index_1 ("1000, 1001");',
        '        index_2 ("1000, 1001");',
        "    }",
        f"    lu_table_template({NAME}_out_slew) {{",
        "        variable_1 : total_output_net_capacitance;",
        '        index_1 ("1000, 1001");',
        "    }",
        f"    lu_table_template({NAME}_constraint) {{",
        "        variable_1 : related_pin_transition;",
        "        variable_2 : constrained_pin_transition;",
        '        index_1 ("1000, 1001");',
        '        index_2 ("1000, 1001");',
        "    }",
        f"    power_lut_template({NAME}_energy) {{",
        "        variable_1 : input_transition_time;",
        '        index_1 ("1000, 1001");',
        "    }",
        "",
    ]

    for name, width, _, _ in buses():
        if width > 1:
            lines += [
                f"    type({name}_bus) {{",
                "        base_type : array;",
                "        data_type : bit;",
                f"        bit_width : {width};",
                f"        bit_from : {width - 1};",
                "        bit_to : 0;",
                "        downto : true;",
                "    }",
            ]

    lines += [
        "",
        f"    cell({NAME}) {{",
        f"        area : {WIDTH * HEIGHT:.3f};",
        "        interface_timing : true;",
        "        memory() {",
        "            type : ram;",
        f"            address_width : {ADDRESS_BITS};",
        f"            word_width : {BITS};",
        "        }",
        f"        cell_leakage_power : {LEAKAGE:.3f};",
    ]

    for name, width, direction, clock in buses():
        group = f"bus({name})" if width > 1 else f"pin({name})"
        body = [f"    {group} {{"]
        if width > 1:
            body.append(f"        bus_type : {name}_bus;")
        body.append(f"        direction : {direction};")
        if clock is None:
            body += [
                f"        capacitance : {CLOCK_CAPACITANCE:.3f};",
                "        clock : true;",
                f"        min_period : {MIN_PERIOD:.3f};",
            ]
            body += energy(f"{NAME}_energy", CLOCK_ENERGY)
        elif direction == "output":
            body += [
                f"        max_capacitance : {MAX_CAPACITANCE:.3f};",
                "        memory_read() {",
                "            address : addr1;",
                "        }",
                "        timing() {",
                f"            related_pin : \"{clock}\";",
                "            timing_type : rising_edge;",
                "            timing_sense : non_unate;",
            ]
            for edge in ("cell_rise", "cell_fall"):
                body += table(edge, f"{NAME}_out_delay", CLOCK_TO_OUTPUT, LOADS)
            for edge in ("rise_transition", "fall_transition"):
                body += [
                    f"            {edge}({NAME}_out_slew) {{",
                    f"                index_1 ({pair(LOADS)});",
                    f"                values ({pair(SLEWS)});",
                    "            }",
                ]
            body.append("        }")
        else:
            body.append(f"        capacitance : {INPUT_CAPACITANCE:.3f};")
            if name == "din0":
                body += [
                    "        memory_write() {",
                    "            address : addr0;",
                    f"            clocked_on : \"{clock}\";",
                    "        }",
                ]
            body += constraint(clock, "setup_rising", SETUP)
            body += constraint(clock, "hold_rising", HOLD)
            body += energy(f"{NAME}_energy", PIN_ENERGY)
        body.append("    }")
        lines += ["    " + line for line in body]

    lines += ["    }", "}", ""]
    return "\n".join(lines)


# MODEL

def model_text():
    return f"""// Written by views/gen_ram_1r1w.py.
module {NAME} (
  input             clk0,
  input             csb0,
  input      [{ADDRESS_BITS - 1}:0]  addr0,
  input      [{BITS - 1}:0] din0,
  input      [{MASK_BITS - 1}:0]  wmask0,
  input             clk1,
  input             csb1,
  input      [{ADDRESS_BITS - 1}:0]  addr1,
  output reg [{BITS - 1}:0] dout1
);

  reg [{BITS - 1}:0] mem [0:{WORDS - 1}];
  integer byte_index;

  // Both ports update at the end of the time step, so a read of the row
  // written at the same edge returns the old word.
  always @(posedge clk0) begin
    if (!csb0) begin
      for (byte_index = 0; byte_index < {MASK_BITS}; byte_index = byte_index + 1) begin
        if (wmask0[byte_index]) begin
          mem[addr0][byte_index * 8 +: 8] <= din0[byte_index * 8 +: 8];
        end
      end
    end
  end

  always @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= mem[addr1];
    end
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=f"Write the LEF, Liberty and behavioural model of {NAME}.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent,
                        help="folder for the views (default: this script's folder)")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for suffix, text in (("lef", lef_text()), ("lib", liberty_text()), ("v", model_text())):
        path = args.out / f"{NAME}.{suffix}"
        path.write_text(text)
        print(path)


if __name__ == "__main__":
    main()
