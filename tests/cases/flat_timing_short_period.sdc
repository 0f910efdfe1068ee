# Functional constraints with a clock no layout can meet

source constraints/udb_chip_func.sdc

# Redefine the fabric clock at 1 ns, so setup must fail
create_clock -name clk -period 1.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
