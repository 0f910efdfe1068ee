# After the clock tree

set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
estimate_parasitics -placement

set ::tree_block [ord::get_db_block]

source $::env(CHIP_FLOW)/netlist.tcl

# Balance the clk trunk's taps, where the tree starts from one
if {[$::tree_block findInst clock_trunk_pad] ne "NULL"} {
    source $::env(CHIP_FLOW)/trunk_balance.tcl
}

proc ::tree_loads {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { set iterm } else continue }]
}

proc ::tree_arrival {iterm} {
    get_property [get_pins [$iterm getName]] arrival_max_rise
}

# Move a clock pin behind a buffer on an earlier tree level
# Walk up the tree through buffers and inverter pairs and take the net
# whose arrival at the slow corner lies nearest the wanted lead, the
# buffer's own delay allowed for, among those with room for one more load
# under the fanout limit of 8 and a driver of size 8 or 16. The tree's
# smaller stages are delay elements, and a load more slows them by up to
# 0.2 ns. The buffer stands beside the net's driver
# and drives the wire to the pin. Hung on the net directly, that wire
# loaded a tree stage sized for a short one, and every register below that
# stage came up to 0.7 ns late.
proc ::take_clock_early {iterm lead name} {
    set tap_delay 0.2
    set own [::tree_arrival $iterm]
    set target [expr {$own - $lead - $tap_delay}]
    set best NULL
    set best_error Inf
    set best_arrival $own
    set inverted 0
    set net [$iterm getNet]
    for {set level 0} {$level < 30} {incr level} {
        set driver [::driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set input [$cell findITerm A]
        set net [$input getNet]
        set arrival [::tree_arrival $input]
        set strong [regexp {^sg13g2_(buf|inv)_(8|16)$} [[[[::driver_of $net] getInst] getMaster] getName]]
        if {!$inverted && $strong && [::tree_loads $net] < 8 && abs($arrival - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $target)}]
            set best_arrival $arrival
        }
    }
    if {$best eq "NULL"} {
        puts "clock_tree: no earlier net for [$iterm getName]"
        return
    }

    # Tap the net beside its driver
    set buffer [odb::dbInst_create $::tree_block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_tap]
    set branch [odb::dbNet_create $::tree_block ${name}_branch]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $branch
    set origin [[[::driver_of $best] getInst] getBBox]
    $buffer setLocation [$origin xMin] [$origin yMin]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $branch
    puts [format "clock_tree: %s from %.3f ns to a tap on %s at %.3f ns" [$iterm getName] $own [$best getName] $best_arrival]
}

# Take the banks' clocks early
# Each bank input needs up to 0.93 ns of hold at the slow corner against a
# clock-to-output of about 0.35 ns, so the gate in front of each bank is
# clocked about 0.8 ns ahead of the registers that drive the bank.
foreach inst [$::tree_block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {g_bank\[(\d+)\]\.u_bank\.u_bank_gate\.u_cell$} $name -> index]} {
        ::take_clock_early [$inst findITerm CLK] $::env(CHIP_BANK_CLOCK_LEAD) bank_clock_$index
    }
}

# Put each block's root gate and its enable registers on one branch
# The gate is clocked early by the block's own insertion delay, and its
# enable registers must see the same edge as the gate. They hang on the
# gate's clock net behind a buffer and a delay cell, which keep them within
# the skew that sign-off allows for registers on port paths in shift, where
# every register is one.
foreach inst [$::tree_block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_clock_reset\.g_block\[(\d+)\]\.u_root_gate\.u_cell$} $name -> index]} continue
    set gate_net [[$inst findITerm CLK] getNet]
    set tap_net $gate_net
    if {[::tree_loads $tap_net] >= 8} {
        set tap_net [[[[::driver_of $gate_net] getInst] findITerm A] getNet]
    }
    set registers {}
    foreach other [$::tree_block getInsts] {
        if {[string match "u_clock_reset.g_block\\\[$index\\\].request_history*" [string map {\\ {}} [$other getName]]]} {
            lappend registers [$other findITerm CLK]
        }
    }
    if {![llength $registers]} continue
    # Drive the wire to the registers with a buffer beside the gate and put
    # the delay cell beside the registers, since sign-off holds every clock
    # pin to 150 ps of slew at the typical corner. Behind the delay cell at
    # the gate, a buffer had to drive up to 600 um to the registers (223 ps).
    set buffer [odb::dbInst_create $::tree_block [[ord::get_db] findMaster sg13g2_buf_4] root_gate_enable_buffer_$index]
    set middle [odb::dbNet_create $::tree_block root_gate_enable_buffered_$index]
    $middle setSigType CLOCK
    set delay [odb::dbInst_create $::tree_block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] root_gate_enable_clock_$index]
    set branch [odb::dbNet_create $::tree_block root_gate_enable_branch_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm X] connect $middle
    [$delay findITerm A] connect $middle
    [$delay findITerm X] connect $branch
    $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $buffer setPlacementStatus PLACED
    set x 0
    set y 0
    foreach iterm $registers {
        set x [expr {$x + [[[$iterm getInst] getBBox] xMin] / [llength $registers]}]
        set y [expr {$y + [[[$iterm getInst] getBBox] yMin] / [llength $registers]}]
    }
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $branch
    }
    puts "clock_tree: root gate $index on [$gate_net getName], its [llength $registers] enable registers behind [$delay getName] on [$tap_net getName]"
}

source $::env(CHIP_FLOW)/sck_tree.tcl

# Drive each GPIO pad from its registers alone
# An output or enable register has 6 ns to its pin, of which the pad takes
# about 4.6 ns into the board's load. The registers also feed the
# read-back and the group clock gate's compare, up to 600 um away, and
# with those loads they took 0.72 to 0.88 ns from clock to output. Those
# loads go behind a buffer beside each register, and the cells from the
# registers to the pad are sized up. The cells and buffers are held, so
# that the later repairs keep them. The registers stay free, because the
# shift ECO puts delay cells in front of the scan inputs of the chain heads
# among them.
set gpio_resized 0
set gpio_held {}
for {set g 0} {$g < 32} {incr g} {
    set pad NULL
    foreach iterm [[[$::tree_block findBTerm gpio\[$g\]] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            set pad [$iterm getInst]
        }
    }
    lassign [::pad_path_cells $pad] cells registers
    set registers [lmap inst $registers { if {![string match u_gpio.g_group* [$inst getName]]} continue; set inst }]
    foreach inst $cells {
        set larger [[ord::get_db] findMaster [regsub {_1$} [[$inst getMaster] getName] _2]]
        if {$larger ne "NULL" && $larger ne [$inst getMaster]} {
            $inst swapMaster $larger
            incr gpio_resized
        }
    }
    lappend gpio_held {*}$cells
    foreach register $registers {
        set output [$register findITerm Q]
        set others [lmap iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getInst] in $cells} continue
            set iterm
        }]
        if {![llength $others]} continue
        set name [string map {\\ {} [ _ ] {} . _ $ _} [$register getName]]
        set buffer [odb::dbInst_create $::tree_block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_fanout_buffer]
        set fanout [odb::dbNet_create $::tree_block ${name}_fanout]
        [$buffer findITerm A] connect [$output getNet]
        [$buffer findITerm X] connect $fanout
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $fanout
        }
        set origin [$register getBBox]
        $buffer setLocation [$origin xMin] [$origin yMin]
        $buffer setPlacementStatus PLACED
        lappend gpio_held $buffer
    }
}
foreach inst $gpio_held {
    $inst setDoNotTouch 1
}
puts "clock_tree: $gpio_resized GPIO pad path cells sized up, [llength $gpio_held] cells and buffers held"

# Remove the leaf buffers that the moves above left without loads
::remove_idle_repeaters [ord::get_db_block]
detailed_placement
estimate_parasitics -placement

# Repair setup and hold in function
# Hold in shift is repaired on the routed chip, in a session of its own,
# because the shift constraints cannot be taken back out of this one.
repair_timing_helper
detailed_placement
check_placement -verbose
