# Routed chip ECO on a fresh extraction

# Runs after the function ECO (flow/chip/eco.tcl), on its database and on
# each corner's extraction of it, and repairs what the rerouting of the
# touched nets left.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set chip_block [ord::get_db_block]
source $::env(CHIP_FLOW)/eco_nets.tcl
source [file dirname $::env(CHIP_FLOW)]/parasitics.tcl

proc report_mode {title} {
    puts "eco_extracted: $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# Time on each corner's extraction
# The extraction is read ahead of the constraints, so that the port
# budgets count from the register that sign-off takes as the mean.
read_corner_parasitics $::env(RESULTS_DIR)/6_1_fill
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
report_mode "before"

# Repair setup and hold in place
set places [eco_snapshot $chip_block]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(CHIP_ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Remove clock buffers left without loads
# Moving the bank gates to earlier taps of the tree left the leaf buffers
# that had driven them, whose open outputs have no parasitics.
source $::env(CHIP_FLOW)/netlist.tcl
set fed [::remove_idle_repeaters $chip_block]
detailed_placement
check_placement -verbose

# Route the nets of new, resized or moved instances again
set touched [eco_touched_nets $chip_block $places]
dict for {name net} $fed {
    dict set touched $name $net
}
puts "eco_extracted: [dict size $touched] nets to route again"
eco_route_again $touched

# Report on the routed estimate and write the patched database
estimate_parasitics -global_routing
report_mode "after"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
