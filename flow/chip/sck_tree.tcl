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

# Collect the buffers below a net and the pins that they feed
proc ::tree_below {net buffers_name sinks_name} {
    upvar $buffers_name buffers $sinks_name sinks
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            ::tree_below [[$inst findITerm X] getNet] buffers sinks
        } else {
            lappend sinks $iterm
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
    error "sck_tree: no clock mux on the spi_sck pad"
}
set sck_mux [$mux_input getInst]
foreach iterm $sinks {
    $iterm disconnect
}
foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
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

# Clock the register from the mux through one inverter of its own
set old_clock [[$miso_register findITerm CLK] getNet]
set old_driver [::driver_of $old_clock]
if {$old_driver eq "NULL" || ![string match sg13g2_inv_* [[[$old_driver getInst] getMaster] getName]]} {
    error "sck_tree: [$miso_register getName] is not clocked through an inverter"
}
set clock_inverter [::new_cell sg13g2_inv_2 miso_clock_inverter]
set miso_clock [::new_net miso_clock CLOCK]
[$clock_inverter findITerm A] connect $mux_net
[$clock_inverter findITerm Y] connect $miso_clock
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

# Drive the pad through one inverter pair
# The pair takes the long wire to the pad, which costs the inv_8 far less
# than it would cost the mux or the register.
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
set first_stage [::new_cell sg13g2_inv_4 miso_pad_driver_1]
set second_stage [::new_cell sg13g2_inv_8 miso_pad_driver_2]
set between [::new_net miso_pad_driven]
set pad_net_out [::new_net miso_pad_input]
[$first_stage findITerm A] connect [[$scan_mux findITerm X] getNet]
[$first_stage findITerm Y] connect $between
[$second_stage findITerm A] connect $between
[$second_stage findITerm Y] connect $pad_net_out
$pad_input connect $pad_net_out

# Size for the loads
# With the cells side by side the clock mux and the register see under
# 10 fF, where the smallest drive is the fastest. The boundary-scan mux
# drives the inv_4 and gains 13 ps as mux2_2.
::smallest_drive $sck_mux
::smallest_drive $miso_register
$scan_mux swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]

# Place the path in the first row beside the spi_sck pad, towards spi_miso
# Both pads stand on the south side. Detailed placement then finds legal
# sites nearby.
set core [$::tree_block getCoreArea]
set row_height [[$sck_mux getMaster] getHeight]
lassign [::pin_center [$sck_pad findITerm p2c]] pin_x pin_y
set target_x [lindex [::pin_center [$miso_pad findITerm c2p]] 0]
set direction [expr {$target_x > $pin_x ? 1 : -1}]
set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
set path [list $sck_mux $clock_inverter $miso_register $scan_mux $first_stage $second_stage]
::place_row $path $x [$core yMin] $direction
::place_row [lsearch -all -inline -not [list $sample $tree_feed $fanout_delay] NULL] $x [expr {[$core yMin] + $row_height}] $direction

# Keep repair off the path
foreach cell $path {
    $cell setDoNotTouch 1
}
foreach net [list $pad_net $mux_net $miso_clock $miso_net [[$scan_mux findITerm X] getNet] $between $pad_net_out] {
    $net setDoNotTouch 1
}
