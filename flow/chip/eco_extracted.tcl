# Routed chip ECO on a fresh extraction

# Runs after the function ECO (flow/chip/eco.tcl), on its database. Sign-off
# read a long channel line into a GPIO group gate 0.95 ns later than that
# session. Here the last setup misses are repaired on a fresh extraction of
# the wires as routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set chip_block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
source $::env(CHIP_FLOW)/eco_nets.tcl

proc report_mode {title} {
    puts "eco_extracted: $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# Extract the routed layout, or take sign-off's extraction of it
# The flow's own extraction read the late channel line on time, so the
# sign-off target hands this session sign-off's SPEF of the slow corner.
if {[info exists ::env(CHIP_EXTRACTED_SPEF)] && $::env(CHIP_EXTRACTED_SPEF) ne ""} {
    set spef $::env(CHIP_EXTRACTED_SPEF)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/6_1_extracted.spef
    write_spef $spef
}
puts "eco_extracted: parasitics from $spef"
read_spef_without_ports $spef $::env(RESULTS_DIR)/6_1_extracted_ports_bare.spef
report_mode "before"

# Repair setup in place
# The margin covers the 12% more capacitance of sign-off's slow corner.
set places [eco_snapshot $chip_block]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(CHIP_EXTRACTED_SETUP_MARGIN) -skip_pin_swap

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
