# Routed chip ECO, hold in scan shift

# The shift constraints are read alone, into a session that has not read
# the functional ones, since neither set can be taken back out.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_in.odb
set ::clock_tree_built 1
read_sdc $::env(CHIP_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(RESULTS_DIR)/5_eco_in.spef
}
puts "eco_shift: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Note each instance's master and place before the repair
source $::env(CHIP_FLOW)/eco_nets.tcl
set chip_block [ord::get_db_block]
set places [eco_snapshot $chip_block]

# Pad the shift paths in place
# The nets behind the signal input pads stay untouched: the tester's
# inputs come 0 ns after clk at its pin, and delay enough for hold there
# would break the 1.5 ns bound from a GPIO pin to its synchronizer and the
# other pin budgets in function. Those hold misses are left to the report.
set pad_nets {}
foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_IOPadIn sg13g2_IOPadInOut16mA}} continue
    if {[string match *u_pad_scan_en* [$inst getName]] || [string match *u_pad_test_mode* [$inst getName]]} continue
    lappend pad_nets [[$inst findITerm p2c] getNet]
}
foreach net $pad_nets {
    $net setDoNotTouch 1
}
remove_fillers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach net $pad_nets {
    $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose

# Hand the nets of new, resized or moved instances to the functional
# session, which routes them again
set touched [eco_touched_nets $chip_block $places]
set file [open $::env(RESULTS_DIR)/5_eco_shift_nets.txt w]
puts $file [join [dict keys $touched] \n]
close $file
puts "eco_shift: [dict size $touched] nets touched"
puts "eco_shift: after, on the routed parasitics of the old nets"
report_worst_slack -min -digits 3
write_db $::env(RESULTS_DIR)/5_eco_shift.odb
