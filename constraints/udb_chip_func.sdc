# UDB chip, functional mode

# Every port budget is taken against the clock at its pad, as the
# specification states them, so the delays name the clock alone. The
# -reference_pin that at_mean_arrival gives would shift them by the
# latency of the tree.

# Clocks
# gpio_share is virtual and times only the GPIO output share below.
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name sck -period 40.0 [get_ports spi_sck]
create_clock -name tck -period 100.0 [get_ports jtag_tck]
create_clock -name gpio_share -period 7.5
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins are tied low in an application
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Board drivers and loads
# A GPIO pin is an inout port, on which the timer would have the board's
# buffer drive the 10 pF output load as well. Its edge is given directly.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n spi_sck spi_cs_n spi_mosi jtag_tck jtag_tms jtag_tdi jtag_trst_n test_mode scan_en}]
set_input_transition 0.5 [get_ports {gpio[*]}]
set_load 10.0 [get_ports {gpio[*] jtag_tdo irq}]
set_load 5.0 [get_ports spi_miso]

# SPI port
set_input_delay -clock sck -max 16.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock sck -max 14.0 [get_ports spi_miso]
set_output_delay -clock sck -min 0.0 [get_ports spi_miso]

# TAP
set_input_delay -clock tck -max 50.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock tck -max 35.0 [get_ports jtag_tdo]
set_output_delay -clock tck -min 0.0 [get_ports jtag_tdo]

# GPIO outputs, 12 ns from clk at its pad
set_output_delay -clock clk -max -4.5 [get_ports {gpio[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {gpio[*]}]

# GPIO output share
# A GPIO round trip of five periods at the pins leaves 6 ns from the clock
# pin of an output or enable register to its pin, clock latency left out.
# A maximum delay to the output delay against clk would have the port's
# -4.5 ns taken off it and would replace the 12 ns check on these paths,
# so the share is timed against the virtual clock with no output delay.
# EXTEST drives the pins at the pace of tck and keeps its bound against clk.
set_output_delay -clock gpio_share -max 0.0 -add_delay [get_ports {gpio[*]}]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks gpio_share]
set_false_path -from [get_clocks tck] -to [get_clocks gpio_share]

# Crossings between the three clocks
# The clocks are unrelated, and every crossing from a register passes a
# synchronizer or a held word. Each is bounded to one fabric period from
# launch to capture, clock latency left out, and its hold check is dropped.
# The sck crossings start at its registers alone, because the SPI pins
# carry budgets against sck and have bounds of their own below. A clock's
# pad counts as a start where a boundary-scan cell samples it.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {sck tck}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk sck}]
set_max_delay 7.5 -ignore_clock_latency -from [all_registers -clock sck] -to [get_clocks {clk tck}]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports spi_sck] -to [get_clocks tck]
foreach launch {clk sck tck} {
    foreach capture {clk sck tck} {
        if {$launch eq $capture} continue
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# SPI pins sampled in other domains
# spi_cs_n feeds the synchronizer of the port's hold-off counter, and the
# SPI pins feed their boundary-scan cells. Both sample a pin that is
# asynchronous to them, but the pin's own 16 ns budget against sck counts
# into any bound from the pin, so the window is widened by whole capture
# periods instead: 25 ns for clk, 120 ns for tck.
set_multicycle_path -setup -end 4 -from [get_ports {spi_cs_n spi_mosi}] -to [get_clocks clk]
set_multicycle_path -setup -end 2 -from [get_ports {spi_cs_n spi_mosi}] -to [get_clocks tck]

# EXTEST drives spi_miso from the boundary-scan register at the pace of
# tck, and the host's budget against sck does not apply to it
set_false_path -from [get_clocks tck] -to [get_ports spi_miso]

# Asynchronous inputs
# rst_n is released through the synchronizer and jtag_trst_n acts on the TAP
# directly, so both are bounded from the pad like a crossing. The bound on
# jtag_trst_n is its recovery against tck.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n jtag_trst_n}]

# A GPIO input reaches its first synchronizer stage within 1.5 ns, through
# the function input of the stage's test select, which with the output
# share above keeps a GPIO round trip within five periods counted at the
# pins. The select's test input, which carries the delay cells for hold in
# shift, is cut off here by the case analysis of test_mode. The scan inputs
# of the chain heads on the same pad nets, which function mode never
# selects, and a boundary-scan capture get the full period, which leaves
# them room for the delay cells that shift-mode hold needs.
set gpio_first_stages [get_pins {u_gpio.g_sync*.u_sync.first_stage*/D}]
set_max_delay 1.5 -ignore_clock_latency -from [get_ports {gpio[*]}] -to $gpio_first_stages
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {gpio[*]}] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {gpio[*]}] -to [get_clocks tck]

# irq is a level that the host reads at any time, so it is bounded from
# its register to the pin like a crossing, without the clock's latency
set_max_delay 7.5 -ignore_clock_latency -to [get_ports irq]
