# clk trunk ahead of the tree builder

set ::trunk_block [ord::get_db_block]
set ::trunk_dbu [$::trunk_block getDbUnitsPerMicron]
set ::trunk_cell [[ord::get_db] findMaster sg13g2_buf_16]
source $::env(CHIP_FLOW)/netlist.tcl
if {$::env(CHIP_CLOCK_GATES) ne "0"} {
    source $::env(CHIP_FLOW)/clock_gates.tcl
}

# Branches along the data flow
# A load on the pad's net takes the first branch whose patterns match its
# name. The streams have a tap of their own, because their second level of
# gates sets the latest register of the whole tree. The GPIO branch splits
# by the core side nearest to each load, and a load that no pattern names
# goes to the nearest tap.
set ::trunk_branches {
    streams {u_engine.g_stream*}
    channel {u_clock_reset.g_block* u_engine.run_delayed* u_control.u_* u_channel.*}
    engine {u_engine.g_bank* u_engine.g_block* u_engine.u_config* u_mbist.*}
    south {u_regfile.* u_spi.* u_clock_reset.u_* u_control.*}
    gpio {u_gpio.*}
}

# Longest wire between two trunk buffers, in um
# A sg13g2_buf_16 stage takes about 0.13 ns at the slow corner, and 350 um
# of wire behind it only 0.02 ns more, so the trunk takes long spans and
# puts a repeater only into a feed longer than this.
set ::trunk_reach 1500.0

# Distance of trunk cells from the macros, in um
set ::trunk_keepout 15.0

proc ::trunk_um {value} {
    expr {$value / double($::trunk_dbu)}
}

proc ::trunk_center {inst} {
    set box [$inst getBBox]
    list [::trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]] [::trunk_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::trunk_distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Move a point into the core and out of the macros' keep-out
proc ::trunk_clear {point} {
    set core [$::trunk_block getCoreArea]
    lassign $point x y
    set x [expr {min(max($x, [::trunk_um [$core xMin]] + 5), [::trunk_um [$core xMax]] - 5)}]
    set y [expr {min(max($y, [::trunk_um [$core yMin]] + 5), [::trunk_um [$core yMax]] - 5)}]
    foreach inst [$::trunk_block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        set x0 [expr {[::trunk_um [$box xMin]] - $::trunk_keepout}]
        set y0 [expr {[::trunk_um [$box yMin]] - $::trunk_keepout}]
        set x1 [expr {[::trunk_um [$box xMax]] + $::trunk_keepout}]
        set y1 [expr {[::trunk_um [$box yMax]] + $::trunk_keepout}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
    list $x $y
}

# Place a trunk buffer on a net and return the net that it drives
proc ::trunk_buffer {name input point} {
    set inst [odb::dbInst_create $::trunk_block $::trunk_cell $name]
    set output [odb::dbNet_create $::trunk_block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lassign [::trunk_clear $point] x y
    $inst setLocation [expr {round($x * $::trunk_dbu)}] [expr {round($y * $::trunk_dbu)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $output
}

# Carry a trunk node's net towards a point and return the net that
# arrives there, with the nets of the repeaters on the way
# The repeaters stand on the L from the node, first along x.
proc ::trunk_feed {name node point} {
    lassign $node net from
    set length [::trunk_distance $from $point]
    set run [expr {abs([lindex $point 0] - [lindex $from 0])}]
    set step_x [expr {[lindex $point 0] > [lindex $from 0] ? 1 : -1}]
    set step_y [expr {[lindex $point 1] > [lindex $from 1] ? 1 : -1}]
    set segments [expr {int(ceil($length / $::trunk_reach))}]
    set repeated {}
    for {set index 1} {$index < $segments} {incr index} {
        set along [expr {$length * $index / $segments}]
        if {$along <= $run} {
            set at [list [expr {[lindex $from 0] + $step_x * $along}] [lindex $from 1]]
        } else {
            set at [list [lindex $point 0] [expr {[lindex $from 1] + $step_y * ($along - $run)}]]
        }
        set net [::trunk_buffer ${name}_repeater_$index $net $at]
        lappend repeated $net
    }
    list $net $repeated
}

# Find the clk pad and the net that it drives into the core
set port_net [[$::trunk_block findBTerm clk] getNet]
set core_net NULL
foreach iterm [$port_net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $port_net} {
            set pad_output $output
            set core_net [$output getNet]
        }
    }
}
if {$core_net eq "NULL"} {
    error "clock_trunk: no pad drives clk into the core"
}
set pad_box [$pad_output getBBox]
set pad_point [list [::trunk_um [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]] [::trunk_um [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]]
puts "clock_trunk: [[$pad_output getInst] getName] drives [$core_net getName] at $pad_point"

# Find the channel between the rows of blocks
# Its mouth lies at the end that faces the pad, past the last block.
set block_boxes {}
foreach inst [$::trunk_block getInsts] {
    if {[[$inst getMaster] getName] eq "udb_block"} {
        set box [$inst getBBox]
        lappend block_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ::trunk_um $value }]
    }
}
set middle [expr {([tcl::mathfunc::min {*}[lmap box $block_boxes { lindex $box 1 }]] + [tcl::mathfunc::max {*}[lmap box $block_boxes { lindex $box 3 }]]) / 2}]
set bottom_edge [tcl::mathfunc::max {*}[lmap box $block_boxes { if {[lindex $box 1] < $middle} { lindex $box 3 } else continue }]]
set top_edge [tcl::mathfunc::min {*}[lmap box $block_boxes { if {[lindex $box 1] >= $middle} { lindex $box 1 } else continue }]]
set west_end [tcl::mathfunc::min {*}[lmap box $block_boxes { lindex $box 0 }]]
set east_end [tcl::mathfunc::max {*}[lmap box $block_boxes { lindex $box 2 }]]
set channel_y [expr {($bottom_edge + $top_edge) / 2}]
if {[lindex $pad_point 0] > ($west_end + $east_end) / 2} {
    set mouth_point [list [expr {$east_end + 4 * $::trunk_keepout}] $channel_y]
} else {
    set mouth_point [list [expr {$west_end - 4 * $::trunk_keepout}] $channel_y]
}
puts [format "clock_trunk: channel from %.1f to %.1f um at y %.1f um, mouth at (%.1f, %.1f) um" $west_end $east_end $channel_y {*}$mouth_point]

# Name the tree budget's group of a load
# GPIO pads 0 to 11 stand on the west side, 12 to 23 on the east and 24 to
# 31 on the north, four pads to a gate group. The root gates go with the
# blocks, whose registers part inside the block.
proc ::trunk_group {name} {
    if {[regexp {^u_gpio\.g_(?:group|input)\[(\d+)\]} $name -> group]} {
        set pad [expr {$group * 4}]
    } elseif {![regexp {^u_gpio\.g_sync\[(\d+)\]} $name -> pad]} {
        return [expr {[string match u_clock_reset.g_block* $name] ? "blocks" : "chip"}]
    }
    if {$pad < 12} {
        return gpio_west
    } elseif {$pad < 24} {
        return gpio_east
    }
    return gpio_north
}

# Sort the pad net's loads into branches
# With CHIP_CLOCK_TRUNK = groups a load takes its group's branch.
set core [$::trunk_block getCoreArea]
set sides [dict create \
    west [::trunk_um [$core xMin]] east [::trunk_um [$core xMax]] \
    south [::trunk_um [$core yMin]] north [::trunk_um [$core yMax]]]
set branch_loads [dict create]
set unsorted {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    set branch ""
    foreach {candidate patterns} $::trunk_branches {
        foreach pattern $patterns {
            if {$branch eq "" && [string match $pattern $name]} {
                set branch $candidate
            }
        }
    }
    if {$::env(CHIP_CLOCK_TRUNK) eq "groups"} {
        set branch [::trunk_group $name]
    } elseif {$branch eq "gpio"} {
        lassign [::trunk_center [$iterm getInst]] x y
        set gaps [list [list [expr {$x - [dict get $sides west]}] west] [list [expr {[dict get $sides east] - $x}] east] \
            [list [expr {$y - [dict get $sides south]}] south] [list [expr {[dict get $sides north] - $y}] north]]
        set branch gpio_[lindex [lsort -real -index 0 $gaps] 0 1]
    }
    if {$branch eq ""} {
        lappend unsorted $iterm
    } else {
        dict lappend branch_loads $branch $iterm
    }
}

# Put each branch's tap at the mean place of its loads
set tap_points [dict create]
dict for {branch loads} $branch_loads {
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [::trunk_center [$iterm getInst]] load_x load_y
        set x [expr {$x + $load_x / [llength $loads]}]
        set y [expr {$y + $load_y / [llength $loads]}]
    }
    dict set tap_points $branch [::trunk_clear [list $x $y]]
}

# Give the loads that no pattern names to the nearest tap
foreach iterm $unsorted {
    set load_point [::trunk_center [$iterm getInst]]
    set nearest [lindex [lsort -real -index 1 [lmap {branch point} $tap_points { list $branch [::trunk_distance $point $load_point] }]] 0 0]
    dict lappend branch_loads $nearest $iterm
    puts "clock_trunk: [[$iterm getInst] getName] matches no branch, taken by $nearest"
}

# Build the spine from the pad to the channel's mouth
# A second buffer at the pad feeds the taps short of the mouth, so that
# the spine's wire carries the mouth alone.
set pad_node [list [::trunk_buffer clock_trunk_pad $core_net $pad_point] [::trunk_clear $pad_point]]
set near_node [list [::trunk_buffer clock_trunk_near $core_net $pad_point] [::trunk_clear $pad_point]]
lassign [::trunk_feed clock_trunk_mouth $pad_node $mouth_point] mouth_input spine_nets
set mouth_node [list [::trunk_buffer clock_trunk_mouth $mouth_input $mouth_point] [::trunk_clear $mouth_point]]
lappend spine_nets $core_net [lindex $pad_node 0] [lindex $near_node 0] [lindex $mouth_node 0]

# Feed each tap and hand it its loads
# The mouth feeds the taps that lie farther from the pad than itself, and
# the second pad buffer the rest.
set mouth_reach [::trunk_distance [lindex $pad_node 1] [lindex $mouth_node 1]]
set tap_count 0
dict for {branch point} $tap_points {
    set node [expr {[::trunk_distance [lindex $pad_node 1] $point] > $mouth_reach ? $mouth_node : $near_node}]
    lassign [::trunk_feed clock_trunk_$branch $node $point] input repeated
    lappend spine_nets {*}$repeated
    set tap_net [::trunk_buffer clock_trunk_$branch $input $point]
    foreach iterm [dict get $branch_loads $branch] {
        $iterm disconnect
        $iterm connect $tap_net
    }
    incr tap_count
    puts [format "clock_trunk: tap %-10s at (%.0f, %.0f) um, %3d loads, fed from %s" $branch {*}$point \
        [llength [dict get $branch_loads $branch]] [[[::driver_of [lindex $node 0]] getInst] getName]]
}

# Keep the spine for the builder
# The builder leaves a dont_touch net as it is and builds a tree below each
# tap, whose net stays free. It is run without -clk_nets: with the taps
# and the gates' nets listed, it balanced no branch behind a clock gate,
# and the chip's registers spread over 3 ns.
foreach net $spine_nets {
    $net setDoNotTouch 1
}
puts "clock_trunk: [llength $spine_nets] spine nets kept, $tap_count taps for the builder"
