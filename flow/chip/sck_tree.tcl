# Shallow sck path to the MISO register

# Find the pad cell on a port
proc ::port_pad {port} {
    foreach iterm [[[$::tree_block findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "sck_tree: no pad cell on $port"
}

proc ::is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

# Collect the buffers and inverters below a net and the pins that they
# feed, with the number of inversions in front of each pin
proc ::tree_below {net buffers_name sinks_name {inversions 0}} {
    upvar $buffers_name buffers $sinks_name sinks
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend buffers $inst
            ::tree_below [[$inst findITerm X] getNet] buffers sinks $inversions
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend buffers $inst
            ::tree_below [[$inst findITerm Y] getNet] buffers sinks [expr {$inversions + 1}]
        } else {
            lappend sinks $iterm
            if {$inversions % 2} {
                error "sck_tree: [$inst getName]/[[$iterm getMTerm] getName] sees spi_sck inverted"
            }
        }
    }
}

# Remove buffers and inverters that drive nothing any more, up to the
# first other cell
proc ::prune_tree {net} {
    while {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]] == 0} {
        set driver [::driver_of $net]
        if {$driver eq "NULL" || ![::is_repeater [$driver getInst]]} return
        set upstream [[[$driver getInst] findITerm A] getNet]
        puts "sck_tree: removing [[$driver getInst] getName]"
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc ::new_net {name {type SIGNAL}} {
    set net [odb::dbNet_create $::tree_block $name]
    $net setSigType $type
    return $net
}

proc ::new_cell {master name} {
    odb::dbInst_create $::tree_block [[ord::get_db] findMaster $master] $name
}

# Use the smallest drive of the same function
proc ::smallest_drive {inst} {
    set smaller [regsub {_\d+$} [[$inst getMaster] getName] _1]
    if {[[ord::get_db] findMaster $smaller] ne "NULL"} {
        $inst swapMaster [[ord::get_db] findMaster $smaller]
    }
}

proc ::pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place cells side by side along a row, from x in the given direction
proc ::place_row {cells x y direction} {
    foreach cell $cells {
        set width [[$cell getMaster] getWidth]
        $cell setLocation [expr {$direction > 0 ? $x : $x - $width}] $y
        $cell setPlacementStatus PLACED
        set x [expr {$x + $direction * $width}]
    }
}

set sck_pad [::port_pad spi_sck]
set miso_pad [::port_pad spi_miso]
set pad_net [[$sck_pad findITerm p2c] getNet]

# Take the tree off the pad net
# MISO has no margin for a tree between the spi_sck pad and the test clock
# mux, so the pad drives the mux alone. Every other pin on that tree (the
# pin's boundary-scan capture) goes behind a delay cell, which keeps the
# pad's load to two gate inputs and adds to that pin's hold in shift.
set buffers {}
set sinks {}
::tree_below $pad_net buffers sinks
set mux_input NULL
foreach iterm $sinks {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        if {$mux_input ne "NULL"} {
            error "sck_tree: two clock muxes on the spi_sck pad"
        }
        set mux_input $iterm
    }
}
if {$mux_input eq "NULL"} {
    error "sck_tree: no clock mux on the spi_sck pad, whose tree feeds [lmap iterm $sinks { [[$iterm getInst] getMaster] getName }]"
}
set sck_mux [$mux_input getInst]
foreach iterm $sinks {
    $iterm disconnect
}
foreach buffer $buffers {
    set output [expr {[$buffer findITerm X] ne "NULL" ? "X" : "Y"}]
    set net [[$buffer findITerm $output] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}
$mux_input connect $pad_net
set sample NULL
if {[llength $sinks] > 1} {
    set sample [::new_cell sg13g2_dlygate4sd3_1 sck_pad_sample]
    set sampled [::new_net sck_pad_sampled]
    [$sample findITerm A] connect $pad_net
    [$sample findITerm X] connect $sampled
    foreach iterm $sinks {
        if {$iterm ne $mux_input} {
            $iterm connect $sampled
        }
    }
}
puts "sck_tree: [llength $buffers] tree buffers removed between [$sck_pad getName] and [$sck_mux getName], [expr {[llength $sinks] - 1}] other pins behind the sample cell"

# Put the rest of the sck tree behind one small buffer
# The mux then sees two small inputs, which is worth about 20 ps on MISO.
set mux_net [[$sck_mux findITerm X] getNet]
set tree_feed [::new_cell sg13g2_buf_1 sck_tree_feed]
set tree_net [::new_net sck_tree_root CLOCK]
foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $tree_net
    }
}
[$tree_feed findITerm A] connect $mux_net
[$tree_feed findITerm X] connect $tree_net

# Find the MISO register
# The pad is driven through buffers or inverters by the boundary-scan
# mux, and of the registers on its inputs the MISO register is the one on
# sck.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq "spi_sck"} {
            set sck_clock [get_name $clock]
        }
    }
}
set repeaters {}
set net [[$miso_pad findITerm c2p] getNet]
set driver [::driver_of $net]
while {$driver ne "NULL" && [::is_repeater [$driver getInst]]} {
    if {[llength [$net getITerms]] != 2} {
        error "sck_tree: [$net getName] in front of [$miso_pad getName] has other loads"
    }
    lappend repeaters [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [::driver_of $net]
}
if {$driver eq "NULL" || ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
    error "sck_tree: no boundary-scan mux in front of [$miso_pad getName]"
}
set scan_mux [$driver getInst]
set miso_register NULL
foreach input {A0 A1} {
    set source [::driver_of [[$scan_mux findITerm $input] getNet]]
    if {$source eq "NULL" || [set clock_pin [[$source getInst] findITerm CLK]] eq "NULL"} continue
    foreach clock [get_property [get_pins [$clock_pin getName]] clocks] {
        if {[get_name $clock] eq $sck_clock} {
            set miso_register [$source getInst]
        }
    }
}
if {$miso_register eq "NULL"} {
    error "sck_tree: no sck register on [$scan_mux getName]"
}
puts "sck_tree: MISO register [$miso_register getName], boundary-scan mux [$scan_mux getName], [llength $repeaters] repeaters to the pad"

# Clock the register through a select of its own
# The register takes the falling edge, so its clock is the inverse of the
# mux output. One a21oi gives that inverse of the same selection in one
# stage, where the mux and an inverter took two: A1 and A2 pass spi_sck
# while the select is low, and B1 takes the test clock, which an AND gate
# beside it passes while the select is high and holds low otherwise. The
# a21oi at drive 2 puts a sharper edge on the register's clock than the
# a22oi_1 that made the selection before, and gains about 60 ps of the
# path from the pad to the register's output at the slow corner; the AND
# gate lies on the test clock's path alone.
set old_clock [[$miso_register findITerm CLK] getNet]
set old_driver [::driver_of $old_clock]
if {$old_driver eq "NULL" || ![string match sg13g2_inv_* [[[$old_driver getInst] getMaster] getName]]} {
    error "sck_tree: [$miso_register getName] is not clocked through an inverter"
}
set test_input [expr {[$mux_input getMTerm] eq [[$sck_mux getMaster] findMTerm A0] ? "A1" : "A0"}]
if {$test_input ne "A1"} {
    error "sck_tree: spi_sck is not on A0 of [$sck_mux getName]"
}
set select_net [[$sck_mux findITerm S] getNet]
set test_clock_net [[$sck_mux findITerm A1] getNet]
# The select comes from test_mode's long fan-out net, whose edge (up to
# 0.68 ns at the typical corner) the timer carries through the select's
# arcs to the register's clock pin: a clean build read 159 ps there against
# the 150 ps that sign-off allows. A buffer beside the select gives both
# select inputs a sharp edge of their own.
set select_buffer [::new_cell sg13g2_buf_2 miso_clock_select_buffer]
set select_high [::new_net miso_clock_select_high]
[$select_buffer findITerm A] connect $select_net
[$select_buffer findITerm X] connect $select_high
set select_inverter [::new_cell sg13g2_inv_1 miso_clock_select_inverter]
set select_low [::new_net miso_clock_select_low]
[$select_inverter findITerm A] connect $select_high
[$select_inverter findITerm Y] connect $select_low
set test_clock_gate [::new_cell sg13g2_and2_1 miso_test_clock_gate]
set test_clock [::new_net miso_test_clock CLOCK]
[$test_clock_gate findITerm A] connect $test_clock_net
[$test_clock_gate findITerm B] connect $select_high
[$test_clock_gate findITerm X] connect $test_clock
set clock_select [::new_cell sg13g2_a21oi_2 miso_clock_select]
set miso_clock [::new_net miso_clock CLOCK]
[$clock_select findITerm A1] connect $pad_net
[$clock_select findITerm A2] connect $select_low
[$clock_select findITerm B1] connect $test_clock
[$clock_select findITerm Y] connect $miso_clock
[$miso_register findITerm CLK] disconnect
[$miso_register findITerm CLK] connect $miso_clock
::prune_tree $old_clock

# Put the register's other loads behind a delay cell beside it
# The register then drives two gate inputs, and its scan and capture loads,
# which it now reaches about 1 ns early, have a start on their hold.
set miso_net [[$miso_register findITerm Q] getNet]
set fanout_delay [::new_cell sg13g2_dlygate4sd3_1 miso_fanout_delay]
set fanout_net [::new_net miso_fanout]
foreach iterm [$miso_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $scan_mux} {
        $iterm disconnect
        $iterm connect $fanout_net
    }
}
[$fanout_delay findITerm A] connect $miso_net
[$fanout_delay findITerm X] connect $fanout_net

# Drive the pad through a NAND-NAND select
# The boundary-scan mux and an inverter pair took three stages. Two NAND
# gates make the same selection, the second, at drive 2, takes the long
# wire to the pad, and the first at drive 2 as well gives the second a
# sharper edge (about 30 ps of the path at the slow corner).
foreach repeater $repeaters {
    set net [[$repeater findITerm A] getNet]
    odb::dbInst_destroy $repeater
    if {$net ne [[$scan_mux findITerm X] getNet]} {
        odb::dbNet_destroy $net
    }
}
set pad_input [$miso_pad findITerm c2p]
set old_net [$pad_input getNet]
$pad_input disconnect
if {$old_net ne "NULL" && $old_net ne [[$scan_mux findITerm X] getNet] && [llength [$old_net getITerms]] == 0} {
    odb::dbNet_destroy $old_net
}
set core_input [expr {[::driver_of [[$scan_mux findITerm A0] getNet]] ne "NULL" && [[::driver_of [[$scan_mux findITerm A0] getNet]] getInst] eq $miso_register ? "A0" : "A1"}]
set scan_input [expr {$core_input eq "A0" ? "A1" : "A0"}]
set core_net [[$scan_mux findITerm $core_input] getNet]
set scan_net [[$scan_mux findITerm $scan_input] getNet]
set scan_select [[$scan_mux findITerm S] getNet]
set old_output [[$scan_mux findITerm X] getNet]
odb::dbInst_destroy $scan_mux
if {[llength [$old_output getITerms]] == 0} {
    odb::dbNet_destroy $old_output
}
set scan_select_inverter [::new_cell sg13g2_inv_1 miso_scan_select_inverter]
set scan_select_low [::new_net miso_scan_select_low]
[$scan_select_inverter findITerm A] connect $scan_select
[$scan_select_inverter findITerm Y] connect $scan_select_low
set core_nand [::new_cell sg13g2_nand2_2 miso_core_nand]
set scan_nand [::new_cell sg13g2_nand2_1 miso_scan_nand]
set output_nand [::new_cell sg13g2_nand2_2 miso_output_nand]
set core_term [::new_net miso_core_term]
set scan_term [::new_net miso_scan_term]
set pad_net_out [::new_net miso_pad_input]
[$core_nand findITerm A] connect $core_net
[$core_nand findITerm B] connect [expr {$core_input eq "A0" ? $scan_select_low : $scan_select}]
[$core_nand findITerm Y] connect $core_term
[$scan_nand findITerm A] connect $scan_net
[$scan_nand findITerm B] connect [expr {$core_input eq "A0" ? $scan_select : $scan_select_low}]
[$scan_nand findITerm Y] connect $scan_term
[$output_nand findITerm A] connect $core_term
[$output_nand findITerm B] connect $scan_term
[$output_nand findITerm Y] connect $pad_net_out
$pad_input connect $pad_net_out

# Size for the loads
# With the cells side by side the register sees under 10 fF, where the
# smallest drive is the fastest.
::smallest_drive $miso_register

# Place the path in the first row beside the spi_sck pad, towards spi_miso
# Both pads stand on the south side. Detailed placement then finds legal
# sites nearby.
set core [$::tree_block getCoreArea]
set row_height [[$sck_mux getMaster] getHeight]
lassign [::pin_center [$sck_pad findITerm p2c]] pin_x pin_y
set target_x [lindex [::pin_center [$miso_pad findITerm c2p]] 0]
set direction [expr {$target_x > $pin_x ? 1 : -1}]
set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
set path [list $clock_select $miso_register $core_nand $output_nand]
::place_row $path $x [$core yMin] $direction
::place_row [lsearch -all -inline -not [list $sck_mux $select_buffer $select_inverter $test_clock_gate $scan_nand $scan_select_inverter $sample $tree_feed $fanout_delay] NULL] $x [expr {[$core yMin] + $row_height}] $direction

# Keep repair off the path and the select's buffer
foreach cell [concat $path [list $select_buffer]] {
    $cell setDoNotTouch 1
}
foreach net [list $pad_net $miso_clock $miso_net $core_term $pad_net_out $select_high] {
    $net setDoNotTouch 1
}
