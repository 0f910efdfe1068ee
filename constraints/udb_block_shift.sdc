# UDB block, scan shift mode

# The tester clocks every register from clk at 40 ns. scan_en is left free
# here, as in the functional file, so that the flow times and repairs both
# the shift and the capture paths.
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_transition 0.15 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the block's edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets
# Read the mean clock arrival as a number where a session times one corner,
# so that no timer derates a reference register's clock path at a port. A
# session of several corners has no single mean, and counts from the
# register nearest it instead.
if {[catch {mean_clock_arrival clk} mean]} {
    if {![string match "mean_clock_arrival: name one of the corners*" $mean]} {
        error $mean
    }
    set outside [at_mean_arrival clk]
    set mean 0.0
} else {
    set outside [list -clock clk]
}

# Scan ports
# The tester takes 10 ns on each side of the chains.
set_input_delay {*}$outside -max [expr {10.0 + $mean}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min [expr {0.0 + $mean}] [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {10.0 - $mean}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min [expr {0.0 - $mean}] [get_ports {scan_out[*]}]

# Other ports
# Their neighbours are scan registers of the chip or of other blocks on the
# same clock, so they keep the widest functional budgets, 3.5 ns in and
# 5.75 ns out.
set other_inputs [get_ports {rst_n cfg_run cfg_valid cfg_write cfg_last cfg_addr[*] cfg_wdata[*] chn_in[*] xfr_dn_valid xfr_dn_fifo xfr_dn_data[*] xfr_up_credit[*] lsb_*_in msb_shift_in}]
set other_outputs [get_ports {cfg_rvalid cfg_rdata[*] chn_out[*] xfr_dn_credit[*] xfr_up_valid xfr_up_fifo xfr_up_data[*] xfr_up_pending[*] xfr_up_capture[*] msb_*_out lsb_shift_out}]
set_input_delay {*}$outside -max [expr {3.5 + $mean}] $other_inputs
set_input_delay {*}$outside -min [expr {0.0 + $mean}] $other_inputs
set_output_delay {*}$outside -max [expr {5.75 - $mean}] $other_outputs
set_output_delay {*}$outside -min [expr {0.0 - $mean}] $other_outputs
