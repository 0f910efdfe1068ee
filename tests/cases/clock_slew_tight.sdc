# Functional constraints with a clock-path slew limit no tree can meet

source constraints/udb_chip_func.sdc

# Limit every clock path to 10 ps, so the check must fail
set_max_transition -clock_path 0.01 [all_clocks]
