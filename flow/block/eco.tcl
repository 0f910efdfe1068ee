# Routed block ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_in.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Time against the tree and each corner's extraction
# The extraction is read ahead of the constraints, so that the port
# budgets count from the register that sign-off takes as the mean.
source [file dirname $::env(BLOCK_FLOW)]/parasitics.tcl
read_corner_parasitics $::env(RESULTS_DIR)/5_eco_in
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
report_worst_slack -max
report_worst_slack -min

# Note each instance's master and place before the repair
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup and hold in place
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# Clear the wires of every net on a new, resized or moved instance
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets and fill the rows again
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report and write the patched database
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
