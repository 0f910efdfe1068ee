# Routed chip ECO, hold in scan shift

# The shift constraints are read alone, into a session that has not read
# the functional ones, since neither set can be taken back out.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_in.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Time on each corner's extraction
# The extraction is read ahead of the constraints, so that the port
# budgets count from the register that sign-off takes as the mean.
source $::env(CHIP_FLOW)/eco_nets.tcl
source [file dirname $::env(CHIP_FLOW)]/parasitics.tcl
read_corner_parasitics $::env(RESULTS_DIR)/5_eco_in
set ::clock_tree_built 1
read_sdc $::env(CHIP_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(CHIP_FLOW)/miso_gating.tcl
::miso_select_gating
puts "eco_shift: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Note each instance's master and place before the repair
set chip_block [ord::get_db_block]
set places [eco_snapshot $chip_block]

# Signal input pads, with the nets behind them
# scan_en and test_mode drive the scan enables and test muxes, which the
# repair may buffer.
set pad_ports {}
set pad_nets {}
foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_IOPadIn sg13g2_IOPadInOut16mA}} continue
    if {[string match *u_pad_scan_en* [$inst getName]] || [string match *u_pad_test_mode* [$inst getName]]} continue
    lappend pad_ports [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
    lappend pad_nets [[$inst findITerm p2c] getNet]
}

# Pad the pins that sample a pad in shift
# The tester's inputs come 0 ns after clk at its pin and meet the whole
# clock latency. Delay cells go in front of each sampling pin that misses,
# beside it, until hold is met at both corners with HOLD_SLACK_MARGIN.
# A boundary-scan capture and a chain head's scan input have a bound of
# 7.5 ns from their pin and get at most six cells. A GPIO synchronizer's
# first stage has a bound of 1.5 ns in function, so its delay goes in front
# of the test-mode input of its select, which only shift times.
remove_fillers
set margin $::env(HOLD_SLACK_MARGIN)
set microns [expr {double([$chip_block getDbUnitsPerMicron])}]
set delay_cell sg13g2_dlygate4sd3_1
set test_inputs {}
foreach pin [get_pins -quiet u_gpio.g_sync*.u_test_select.u_test_nand/A] {
    if {[regexp {g_sync\[([0-9]+)\]} [get_full_name $pin] -> index]} {
        dict set test_inputs $index $pin
    }
}
puts "eco_shift: [dict size $test_inputs] GPIO test-mode select inputs"
set loads {}
foreach end [sta::find_timing_paths -path_delay min -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [$end pin]
    if {[$pin is_top_level_port] || [get_full_name [get_property $end startpoint]] ni $pad_ports} continue
    set name [get_full_name $pin]
    if {[string match u_gpio.g_sync*first_stage* $name] && [get_property $pin lib_pin_name] eq "D"} {
        if {![regexp {g_sync\[([0-9]+)\]} $name -> index] || ![dict exists $test_inputs $index]} {
            puts [format "eco_shift: leaving %s from %s at %.3f ns, no test-mode select" $name [get_full_name [get_property $end startpoint]] [get_property $end slack]]
            continue
        }
        set pin [dict get $test_inputs $index]
    }
    lappend loads $pin
}
set padded 0
foreach pin $loads {
    set name [get_full_name $pin]
    set before [get_property $pin slack_min]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set count 0
    set most [expr {[string match *u_test_select* $name] ? 16 : 6}]
    while {[get_property $pin slack_min] < $margin && $count < $most} {
        incr count
        insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name shift_hold_delay -net_name shift_hold \
            -location [lmap coordinate [$inst getLocation] { expr {$coordinate / $microns} }]
        incr padded
    }
    puts [format "eco_shift: %s from %.3f to %.3f ns behind %d delay cells" $name $before [get_property $pin slack_min] $count]
}
puts "eco_shift: [llength $loads] pins padded with $padded delay cells"

# Repair the rest in place, the nets behind the signal input pads aside
# The nets inside each GPIO test select and into its first stage are held
# as well: a hold buffer there would sit on the function path under its
# 1.5 ns bound. A net that was under dont_touch before keeps it.
foreach pin [get_pins -quiet {u_gpio.g_sync*.u_test_select.u_func_nand/Y u_gpio.g_sync*.u_test_select.u_output_nand/Y}] {
    lappend pad_nets [[sta::sta_to_db_pin $pin] getNet]
}
set held {}
foreach net $pad_nets {
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
repair_timing -hold -hold_margin $margin
foreach net $held {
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
