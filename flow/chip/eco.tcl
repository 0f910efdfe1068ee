# Routed chip ECO

# Runs after the shift session (flow/chip/eco_shift.tcl), on its database,
# with the functional constraints alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_shift.odb 5_eco_in.sdc
set chip_block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
set_propagated_clock [all_clocks]

# Scan_en is held at 0 by case analysis, under which sign-off drops the
# shift input checks of the scan flops; this session's timer keeps them, so
# they are switched off here to the same end
set_disable_timing -from CLK -to SCD [get_lib_cells {*/sg13g2_sdfrbpq_1 */sg13g2_sdfrbpq_2}]

proc report_mode {title} {
    puts "eco: $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# Time on the extracted wires
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(RESULTS_DIR)/5_eco_in.spef
}
report_mode "function, before"

# Note each instance's master and place before the repair
source $::env(CHIP_FLOW)/eco_nets.tcl
set places [eco_snapshot $chip_block]

# Repair setup and hold in place
# Pin swaps are left out, so that no routed cone is rebuilt.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Clear the wires of every net on a new, resized or moved instance, here
# or in the shift session
set touched [eco_touched_nets $chip_block $places]
set file [open $::env(RESULTS_DIR)/5_eco_shift_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    set net [$chip_block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
close $file
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"

# Route those nets, protect them, and fill the rows again
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
if {[repair_antennas]} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 1
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Move the signal ports of a layout from before that rule to Metal5
source $::env(CHIP_FLOW)/bond_pins.tcl

# Report on the routed estimate and write the patched database
estimate_parasitics -global_routing
report_mode "function, after"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
