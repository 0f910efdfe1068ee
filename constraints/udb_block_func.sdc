# UDB block, functional mode

# Port delays below count from the mean clock arrival at the block's
# registers. Each budget is logic and wire only: the 0.25 ns setup
# uncertainty is taken out of the output delays here, and setup, derates
# and skew are left to the timer.
source /opt/signoff/sdc.tcl

# Clock
set period 7.5
set setup_uncertainty 0.25
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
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

# Chip registers to block input registers
# The register file and the engine launch these at 0.5 ns and cross up to
# 1.6 mm of buffered channel (about 1.5 ns), with 1.0 ns kept for the
# chip's routing, so they arrive at 3.0 ns. The block then has
# 7.5 - 0.25 - 3.0 = 4.25 ns up to its first register.
set chip_inputs [get_ports {rst_n scan_en scan_in[*] cfg_run cfg_valid cfg_write cfg_last cfg_addr[*] cfg_wdata[*] xfr_dn_valid xfr_dn_fifo xfr_dn_data[*] xfr_up_credit[*]}]
set_input_delay {*}$outside -max [expr {3.0 + $mean}] $chip_inputs
set_input_delay {*}$outside -min [expr {0.0 + $mean}] $chip_inputs

# Channel lines
# A source register in another block reaches its pin within 1.5 ns (the
# output budget below), and the line's 16-to-1 mux and buffered route take
# 2.0 ns, so chn_in arrives at 3.5 ns and the PAL arrays get 3.75 ns.
set_input_delay {*}$outside -max [expr {3.5 + $mean}] [get_ports {chn_in[*]}]
set_input_delay {*}$outside -min [expr {0.0 + $mean}] [get_ports {chn_in[*]}]

# Registered outputs
# Clock to output and the route to the south edge fit in 1.5 ns, so the
# output delay is 7.5 - 0.25 - 1.5 = 5.75 ns.
set registered_outputs [get_ports {scan_out[*] cfg_rvalid cfg_rdata[*] chn_out[*] xfr_dn_credit[*] xfr_up_valid xfr_up_fifo xfr_up_data[*] xfr_up_pending[*] xfr_up_capture[*]}]
set_output_delay {*}$outside -max [expr {5.75 - $mean}] $registered_outputs
set_output_delay {*}$outside -min [expr {0.0 - $mean}] $registered_outputs

# Chain between neighbours
# Each chain of a four-block group must close within the 6.4 ns that a path
# keeps after uncertainty, scan setup, derate and skew. The pin-to-pin
# share is 0.65 ns, not the plan's 0.4 ns, because the input and output
# buffers at the ports alone take about 0.29 ns at the slow corner, and the
# chain pins stand on opposite edges, 336 um apart. With the
# neighbour gaps (0.15 ns in a row, 0.35 ns across the channel) the path
# from B0 to the registers of B3 takes:
#   carry: 2.4 out + 0.15 + 0.65 + 0.15 + 0.65 + 0.35 + 1.5 in = 5.85 ns
#   zero and compare: 2.9 out + 0.15 + 0.65 + 0.15 + 0.65 + 0.35 + 1.0 in = 5.85 ns
# The zero output waits for the operands and the zero detector, and the
# zero input only passes an AND gate to its flag, so the zero and compare
# chains move 0.5 ns from their last block to their first. The carry into
# a block arrives at 1.75 ns and its zero output is due at 2.9 ns, which is
# the 1.15 ns that the chain allows a block between its carry in (2.55 ns
# in B1) and its zero out (3.7 ns in B1).
# The shift outputs carry ALU bit 7 and bit 0, due at 2.6 ns, and a shift
# input arrives at 1.95 ns, which leaves 0.95 ns to the zero output.
set carry_inputs [get_ports {lsb_carry_in}]
set shift_inputs [get_ports {lsb_shift_in msb_shift_in}]
set flag_inputs [get_ports {lsb_zero_in lsb_eq0_in lsb_lt0_in lsb_eq1_in lsb_lt1_in}]
set chain_inputs [concat $carry_inputs $shift_inputs $flag_inputs]
set_input_delay {*}$outside -max [expr {1.75 + $mean}] $carry_inputs
set_input_delay {*}$outside -max [expr {1.95 + $mean}] $shift_inputs
set_input_delay {*}$outside -max [expr {2.25 + $mean}] $flag_inputs
set_input_delay {*}$outside -min [expr {0.0 + $mean}] $chain_inputs

# Outputs, with the 0.25 ns uncertainty taken out: 7.5 - 0.25 - 2.4 = 4.85
set_output_delay {*}$outside -max [expr {4.85 - $mean}] [get_ports {msb_carry_out}]
set_output_delay {*}$outside -max [expr {4.65 - $mean}] [get_ports {msb_shift_out lsb_shift_out}]
set_output_delay {*}$outside -max [expr {4.35 - $mean}] [get_ports {msb_zero_out msb_eq0_out msb_lt0_out msb_eq1_out msb_lt1_out}]
set_output_delay {*}$outside -min [expr {0.0 - $mean}] [get_ports {msb_carry_out msb_shift_out lsb_shift_out msb_zero_out msb_eq0_out msb_lt0_out msb_eq1_out msb_lt1_out}]

# The chain inputs' share up to the registers (1.5 ns for the carry and the
# shifts, 1.0 ns for the flags) is not bounded here, since a maximum delay
# would make the ports asynchronous. The block's timing views carry the
# setup of these pins, so the chip's timing holds the whole chain.

