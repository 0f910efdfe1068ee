# Routed chip ECO

# Runs after the shift session (flow/chip/eco_shift.tcl), on its database,
# with the functional constraints alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_shift.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set chip_block [ord::get_db_block]

# The scan inputs keep their checks, although scan_en is held at 0 by case
# analysis: sign-off times them too, and a chain head fed from a GPIO pad
# falls under the 1.5 ns bound from that pin.

proc report_mode {title} {
    puts "eco: $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# Time on each corner's extraction
# The extraction is read ahead of the constraints, so that the port
# budgets count from the register that sign-off takes as the mean. The
# shift session's new cells keep the estimates of their wires.
source $::env(CHIP_FLOW)/eco_nets.tcl
source [file dirname $::env(CHIP_FLOW)]/parasitics.tcl
read_corner_parasitics $::env(RESULTS_DIR)/5_eco_in
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
report_mode "function, before"

# Note each instance's master and place before the repair
set places [eco_snapshot $chip_block]

# Repair setup and hold in place
# Pin swaps are left out, so that no routed cone is rebuilt.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(CHIP_ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Mend drivers near their capacitance and slew limits
# Repair in place does not look at the limits, and one buffer from the
# tree stage's repair drove 365 fF against its 300. A register also came
# out at 321 fF once its net was routed again, and a bank's A_MEN at 2%
# over its slew limit, so 15% of each limit is kept in hand. The port nets are held, since the pads drive the board's
# load by their tables.
set held {}
foreach bterm [$chip_block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
repair_design -cap_margin 15 -slew_margin 15
foreach net $held {
    $net setDoNotTouch 0
}

# Buffer each bank's memory enable at its pin
# The enable register also feeds the bank gate and the activity status,
# and sign-off read the slew at A_MEN 23% above this session's figure.
set microns [expr {double([$chip_block getDbUnitsPerMicron])}]
foreach bank [get_cells -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist" *] {
    set pin [get_pins -of_objects $bank -filter "name == A_MEN"]
    set box [[[sta::sta_to_db_inst $bank] findITerm A_MEN] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -buffer_name bank_enable_buffer -net_name bank_enable -location $location
}

# Drive each block's channel sources from a buffer at the block's pin
# The block drives each chn_out pin from an sg13g2_buf_1 sized for its
# 15 fF port load, and a channel line loads it with up to 0.14 pF, so
# buffers beside the pin carry the line, each with at most eight loads.
# The buffers are held, so that later repair leaves them in place.
set sources 0
foreach block_inst [get_cells -filter "ref_name == udb_block" *] {
    foreach pin [get_pins -of_objects $block_inst -filter "direction == output"] {
        if {![string match chn_out* [get_property $pin lib_pin_name]]} continue
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {![llength $loads]} continue
        set box [[[sta::sta_to_db_inst $block_inst] findITerm [get_property $pin lib_pin_name]] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]]
        set count [expr {(([llength $loads] + 7) / 8)}]
        set share [expr {([llength $loads] + $count - 1) / $count}]
        for {set first 0} {$first < [llength $loads]} {incr first $share} {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lrange $loads $first [expr {$first + $share - 1}]] \
                -buffer_name channel_source_buffer -net_name channel_source -location $location
        }
        incr sources
    }
}
set_dont_touch [get_cells channel_source_buffer*]
puts "eco: $sources channel sources buffered at their block pins"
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
puts "eco: [dict size $touched] nets to route again"
eco_route_again $touched

# Move the signal ports of a layout from before that rule to Metal5
source $::env(CHIP_FLOW)/bond_pins.tcl

# Report on the routed estimate and write the patched database
estimate_parasitics -global_routing
report_mode "function, after"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
