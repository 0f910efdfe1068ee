# UDB chip, scan shift and capture

# Every budget is the tester's, against clk at its pad.

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan test: the test clock muxes put the sck and tck registers on clk,
# asynchronous resets are held off, the GPIO synchronizer first stages take
# their pins through the padded test input of their test select, and scan_en
# stays free so that shift and capture are both timed
set_case_analysis 1 [get_ports test_mode]

# Tester drivers and loads
# A GPIO pin is an inout port, on which the timer would have the tester's
# buffer drive the 10 pF output load as well. Its edge is given directly.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n spi_sck spi_cs_n spi_mosi jtag_tck jtag_tms jtag_tdi jtag_trst_n test_mode scan_en}]
set_input_transition 0.5 [get_ports {gpio[*]}]
set_load 10.0 [all_outputs]

# Tester timing
set tester_inputs [get_ports {rst_n spi_sck spi_cs_n spi_mosi jtag_tck jtag_tms jtag_tdi jtag_trst_n scan_en gpio[*]}]
set tester_outputs [get_ports {spi_miso jtag_tdo irq gpio[*]}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
