#!/usr/bin/env python3
"""MISO path cell study"""

import os
import re
import subprocess
import sys
import tempfile

LIB = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"), "lib")

# Wire load of each net in pF
# Each is the routed net's total in sign-off's slow extraction of the clean
# run of commit bda1dfa, less the pin capacitance of the cells on it. Wire
# resistance is left out, so the slack reads about 30 ps better than
# sign-off's.
WIRES = {"sck_core": 0.0066, "miso_clock": 0.0016, "miso_q": 0.0005,
         "core_term": 0.0032, "pad_input": 0.0117}

# Clock select, register and first NAND of each variant
VARIANTS = [
    ("a22oi_1 select, nand2_1 (bda1dfa)", "sg13g2_a22oi_1", "sg13g2_sdfrbpq_1", "sg13g2_nand2_1"),
    ("a22oi_1 select, nand2_2", "sg13g2_a22oi_1", "sg13g2_sdfrbpq_1", "sg13g2_nand2_2"),
    ("a21oi_1 select, nand2_2", "sg13g2_a21oi_1", "sg13g2_sdfrbpq_1", "sg13g2_nand2_2"),
    ("a21oi_2 select, nand2_1", "sg13g2_a21oi_2", "sg13g2_sdfrbpq_1", "sg13g2_nand2_1"),
    ("a21oi_2 select, nand2_2", "sg13g2_a21oi_2", "sg13g2_sdfrbpq_1", "sg13g2_nand2_2"),
    ("a21oi_2 select, sdfrbpq_2, nand2_2", "sg13g2_a21oi_2", "sg13g2_sdfrbpq_2", "sg13g2_nand2_2"),
    ("a21oi_2 select, sdfrbp_1, nand2_2", "sg13g2_a21oi_2", "sg13g2_sdfrbp_1", "sg13g2_nand2_2"),
]


def netlist(select, register, first_nand):
    if "a22oi" in select:
        select_cell = f"{select} u_select(.A1(sck_core), .A2(test_low), .B1(clk), .B2(test_high), .Y(miso_clock));"
    else:
        select_cell = (f"sg13g2_and2_1 u_test_gate(.A(clk), .B(test_high), .X(test_clock));\n"
                       f"{select} u_select(.A1(sck_core), .A2(test_low), .B1(test_clock), .Y(miso_clock));")
    return f"""module miso_path(input spi_sck, input clk, input test_high, input test_low, input scan_low,
                 input scan_term, input d, output spi_miso);
wire sck_core, test_clock, miso_clock, miso_q, core_term, pad_input, mux_out, sample_out;
sg13g2_IOPadIn u_sck_pad(.pad(spi_sck), .p2c(sck_core));
sg13g2_mux2_2 u_sck_mux(.A0(sck_core), .A1(clk), .S(test_high), .X(mux_out));
sg13g2_dlygate4sd3_1 u_sample(.A(sck_core), .X(sample_out));
{select_cell}
{register} u_miso(.CLK(miso_clock), .D(d), .SCD(d), .SCE(test_high), .RESET_B(test_low), .Q(miso_q));
{first_nand} u_core_nand(.A(miso_q), .B(scan_low), .Y(core_term));
sg13g2_nand2_2 u_output_nand(.A(core_term), .B(scan_term), .Y(pad_input));
sg13g2_IOPadTriOut30mA u_miso_pad(.c2p(pad_input), .c2p_en(test_low), .pad(spi_miso));
endmodule
"""


def script(verilog):
    loads = "\n".join(f"set_load {cap} [get_nets {net}]" for net, cap in WIRES.items())
    return f"""read_liberty {LIB}/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty {LIB}/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_verilog {verilog}
link_design miso_path
create_clock -name sck -period 40 [get_ports spi_sck]
set_propagated_clock [get_clocks sck]
set_clock_uncertainty -setup 0.25 sck
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0 -input_transition_fall 0 [get_ports spi_sck]
set_load -pin_load 5.0 [get_ports spi_miso]
set_output_delay 14 -clock sck -max [get_ports spi_miso]
set_case_analysis 1 [get_ports test_low]
set_case_analysis 0 [get_ports test_high]
set_case_analysis 1 [get_ports scan_low]
set_case_analysis 1 [get_ports scan_term]
{loads}
foreach edge {{rise fall}} {{
    set path [lindex [find_timing_paths -${{edge}}_to [get_ports spi_miso] -path_delay max] 0]
    puts "slack $edge [format %.4f [get_property $path slack]]"
}}
"""


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else tempfile.mkdtemp(prefix="miso_path_")
    os.makedirs(work, exist_ok=True)
    print(f"{'variant':40s} {'rise_ns':>8s} {'fall_ns':>8s}")
    for index, (name, select, register, first_nand) in enumerate(VARIANTS):
        verilog = os.path.join(work, f"variant_{index}.v")
        tcl = os.path.join(work, f"variant_{index}.tcl")
        with open(verilog, "w") as handle:
            handle.write(netlist(select, register, first_nand))
        with open(tcl, "w") as handle:
            handle.write(script(verilog))
        result = subprocess.run(["sta", "-no_splash", "-exit", tcl], capture_output=True, text=True)
        slack = dict(re.findall(r"^slack (rise|fall) (-?[0-9.]+)$", result.stdout, re.M))
        if result.returncode != 0 or set(slack) != {"rise", "fall"}:
            sys.exit(f"miso_path_model: sta failed on variant {index}:\n{result.stdout}\n{result.stderr}")
        print(f"{name:40s} {float(slack['rise']):8.3f} {float(slack['fall']):8.3f}")


if __name__ == "__main__":
    main()
