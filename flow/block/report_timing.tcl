# Timing of a placed or routed block at one corner

# Run with TIMING_DB, TIMING_SDC, TIMING_CORNER (slow or fast), TIMING_TREE
# (0 or 1) and TIMING_OUT set, and TIMING_SPEF for a routed layout.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/[dict get {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $::env(TIMING_CORNER)]
read_db $::env(TIMING_DB)

# Read the wires, then the constraints, as sign-off does
# The port budgets then count from the register that sign-off takes as
# the mean.
source $platform/setRC.tcl
if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built $::env(TIMING_TREE)
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set out $::env(TIMING_OUT)
puts "report_timing: writing $out"
report_worst_slack -max -digits 3 > $out
report_worst_slack -min -digits 3 >> $out
report_tns -digits 3 >> $out
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $out
report_checks -path_delay max -digits 3 -fields {fanout cap slew} >> $out
source [file dirname [file dirname [info script]]]/endpoints.tcl
write_endpoint_slacks $out.ends 100000

# Chain paths
report_checks -path_delay max -from [all_registers] -to [get_ports msb_carry_out] -digits 3 >> $out
report_checks -path_delay max -from [all_registers] -to [get_ports msb_zero_out] -digits 3 >> $out
report_checks -path_delay max -from [get_ports lsb_carry_in] -to [get_ports msb_carry_out] -digits 3 >> $out
report_checks -path_delay max -from [get_ports lsb_zero_in] -to [get_ports msb_zero_out] -digits 3 >> $out
report_checks -path_delay max -from [get_ports lsb_carry_in] -to [all_registers] -digits 3 >> $out
report_checks -path_delay min -digits 3 >> $out
