# Probe: how a timer takes port budgets that count from a reference
# register's clock pin, as the block's SDC writes them (at_mean_arrival).
# Run in sign-off's timer (sta) and in the flow's timer (laypnr) by
# make probe-refpin-crpr; each path's report stands between two "probe"
# lines, which scripts/refpin_crpr.py reads.
# Netlist: tests/cases/refpin_crpr.v. Slow corner of the platform's
# standard-cell Liberty, the block's 5% derates, no wires.
foreach var {PROBE_LIB PROBE_NETLIST} {
    if {![info exists ::env($var)]} { puts "probe: $var is not set"; exit 1 }
}
read_liberty $::env(PROBE_LIB)
read_verilog $::env(PROBE_NETLIST)
link_design refpin_crpr
create_clock -name clk -period 10 [get_ports clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_load 0.05 [get_nets {c1 c2 c3 c4}]
set_input_delay -clock clk -reference_pin [get_pins rr/CLK] 1.0 [get_ports {d e}]
set_output_delay -clock clk -reference_pin [get_pins rr/CLK] 1.0 [get_ports {o p q}]
proc probe {name side args} {
    puts "probe-begin $name $side"
    report_checks -path_delay $side {*}$args -format full_clock_expanded -digits 3
    puts "probe-end $name $side"
}
probe register_to_output max -from [get_pins ra/CLK] -to [get_ports o]
probe register_to_output_part max -from [get_pins rb/CLK] -to [get_ports q]
probe input_to_register max -from [get_ports d] -to [get_pins ra/D]
probe input_to_register min -from [get_ports d] -to [get_pins ra/D]
probe input_to_output max -from [get_ports e] -to [get_ports p]
probe input_to_output min -from [get_ports e] -to [get_ports p]
