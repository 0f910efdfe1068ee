# Balance the clk trunk's taps

# The builder balances the registers below one tap, but not one tap
# against another. Each tap that comes early gets buffers in front of it
# until its latest register lies within half a buffer of the latest
# register of the tree, at the slow corner.
set ::balance_cell [[ord::get_db] findMaster sg13g2_buf_4]
set ::balance_step 0.10
set ::balance_limit 16

# Find the register clock pins below a net
# The walk passes buffers, inverters and clock gates, and stops at the
# test clock muxes, whose registers take sck or tck in function.
proc ::tap_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} $master] || ([string match sg13g2_slgcp_* $master] && $pin eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {$pin eq "CLK" && [$inst findITerm Q] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc ::tap_latest {tap} {
    set latest 0.0
    foreach iterm [::tap_registers [[$tap findITerm X] getNet]] {
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival < 1e3} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}

# Put a buffer ahead of a cell's input, beside the cell
proc ::delay_pin {input master name} {
    set block [ord::get_db_block]
    set feed [$input getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block ${name}_clock]
    $delayed setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $delayed
    $input connect $delayed
    $buffer setLocation {*}[[$input getInst] getLocation]
    $buffer setPlacementStatus PLACED
}

# Find the taps, the trunk's cells whose nets the builder took on
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
    if {![string match clock_trunk_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {![$net isDoNotTouch] && [llength [::tap_registers $net]]} {
        $inst setDoNotTouch 0
        lappend taps $inst
    }
}
set target [tcl::mathfunc::max {*}[lmap tap $taps { ::tap_latest $tap }]]
puts [format "trunk_balance: %d taps, latest register at %.3f ns" [llength $taps] $target]

# Put buffers in front of each early tap
foreach tap $taps {
    set latest [::tap_latest $tap]
    set before $latest
    set count 0
    while {$target - $latest > $::balance_step / 2 && $count < $::balance_limit} {
        [[$tap findITerm A] getNet] setDoNotTouch 0
        ::delay_pin [$tap findITerm A] $::balance_cell [$tap getName]_delay_$count
        incr count
        estimate_parasitics -placement
        set latest [::tap_latest $tap]
    }
    puts [format "trunk_balance: %-22s latest register %.3f ns, %.3f ns behind %d buffers" [$tap getName] $before $latest $count]
}

# Even out the registers below each tap
# With CHIP_CLOCK_LEAVES = 1 a leaf whose registers come over 0.12 ns ahead
# of the tap's latest register gets a buffer in front of its driver, in up
# to three passes.
set ::leaf_cell [[ord::get_db] findMaster sg13g2_buf_1]
set leaf_added 0
for {set pass 0} {$::env(CHIP_CLOCK_LEAVES) eq "1" && $pass < 3} {incr pass} {
    estimate_parasitics -placement
    set inserted 0
    foreach tap $taps {
        set leaves [dict create]
        set latest 0.0
        foreach iterm [::tap_registers [[$tap findITerm X] getNet]] {
            set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
            if {![string is double -strict $arrival] || $arrival > 1e3} continue
            set driver [[::driver_of [$iterm getNet]] getInst]
            set latest [expr {max($latest, $arrival)}]
            if {![dict exists $leaves $driver] || [dict get $leaves $driver] < $arrival} {
                dict set leaves $driver $arrival
            }
        }
        dict for {driver arrival} $leaves {
            if {$latest - $arrival < 0.12} continue
            set input [$driver findITerm [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]]
            ::delay_pin $input $::leaf_cell [$driver getName]_leaf_delay_$pass
            incr inserted
        }
    }
    incr leaf_added $inserted
    puts "trunk_balance: pass $pass, $inserted leaf buffers"
    if {!$inserted} break
}
if {$leaf_added} {
    detailed_placement
    estimate_parasitics -placement
}

# Free the trunk's nets for the moves that follow
# Its cells stay dont_touch, so that no repair resizes or removes them.
set pad_net [[[$block findInst clock_trunk_pad] findITerm A] getNet]
foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]] || $net eq $pad_net} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
