# Scan chain stitching at the chip level

# Eight chains are stitched by location after global placement. The chip's
# scan flops and the blocks' own chains (two segments a block) are put in
# the order of a Hilbert curve over the core and cut into eight pieces of
# nearly equal length, so each piece covers a compact part of the die.
# Each piece goes to the chain whose input pad (gpio[7:0]) and output pad
# (gpio[15:8]) lie nearest its ends. A chain starts on the output register
# in front of its input pad, since the router's timer also checks the
# shift input against the 1.5 ns bound on the GPIO inputs in function.

set ::chip_block [ord::get_db_block]
set ::dbu [$::chip_block getDbUnitsPerMicron]
set db [ord::get_db]
set chain_count 8
set curve_size 1024

source $::env(CHIP_FLOW)/netlist.tcl

proc ::stitch_find_inst {name} {
    foreach inst [$::chip_block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "scan_stitch: no instance $name"
}

proc ::stitch_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::stitch_net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name [string map {\\ {} [ _ ] {} . _} [[$iterm getInst] getName]]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]
        set net [odb::dbNet_create $::chip_block scan_$name]
        $iterm connect $net
    }
    return $net
}

# Place a new cell just inside the core edge in front of a pad
proc ::stitch_beside_pad {inst pad} {
    set core [$::chip_block getCoreArea]
    lassign [::stitch_center [$pad getBBox]] x y
    set margin [expr {10 * $::dbu}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    list $x $y
}

# Tell whether a flop shifts on the falling edge of clk in test mode, by
# following its clock back through buffers, gates and the test input of
# the clock muxes
proc ::stitch_falling {inst} {
    set iterm [$inst findITerm CLK]
    set inverted 0
    for {set level 0} {$level < 40} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [::driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set iterm [$cell findITerm A]
        } elseif {[string match sg13g2_buf_* $master]} {
            set iterm [$cell findITerm A]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[string match sg13g2_mux2_* $master]} {
            set iterm [$cell findITerm A1]
        } else {
            break
        }
    }
    return $inverted
}

proc ::stitch_hilbert {n x y} {
    set d 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $d
}

proc ::stitch_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find the pads and the test mode net
set test_mode [[[::stitch_find_inst u_pad_test_mode.u_cell] findITerm p2c] getNet]
set head_pads {}
set tail_pads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend head_pads [::stitch_find_inst "g_gpio_pad\[$chain\].u_pad.u_cell"]
    lappend tail_pads [::stitch_find_inst "g_gpio_pad\[[expr {$chain + $chain_count}]\].u_pad.u_cell"]
}

# Take each chain's first flop from the region in front of its input pad
set head_flops {}
foreach pad $head_pads {
    set port [[[[$pad findITerm pad] getNet] get1stBTerm] getName]
    set region [$::chip_block findRegion beside_[string map {[ _ ] {}} $port]]
    set first NULL
    foreach inst [$region getRegionInsts] {
        if {[string match *out_register* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set first $inst
            break
        }
    }
    if {$first eq "NULL"} {
        error "scan_stitch: no output register in front of $port"
    }
    lappend head_flops $first
}

# Collect the items: each scan flop, and each block segment at its pins
# An item is {x y weight falling kind object index}.
set core [$::chip_block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_span [expr {max([$core dx], [$core dy]) + 1}]
set items {}
set falling_count 0
foreach inst [$::chip_block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $head_flops $inst] >= 0} continue
    lassign [::stitch_center [$inst getBBox]] x y
    set falling [::stitch_falling $inst]
    incr falling_count $falling
    lappend items [list $x $y 1 $falling flop $inst 0]
}
set flop_count [expr {[llength $items] + $chain_count}]

set segment_length $::env(CHIP_BLOCK_CHAIN_LENGTH)
set blocks {}
foreach inst [$::chip_block getInsts] {
    if {[[$inst getMaster] getName] ne "udb_block"} continue
    lappend blocks $inst
    for {set segment 0} {$segment < 2} {incr segment} {
        lassign [::stitch_center [[$inst findITerm "scan_in\[$segment\]"] getBBox]] x y
        lappend items [list $x $y $segment_length 0 block $inst $segment]
    }
}

# Order the items along the curve
set keyed {}
foreach item $items {
    lassign $item x y
    set gx [expr {int(double($x - $core_x0) / $core_span * $curve_size)}]
    set gy [expr {int(double($y - $core_y0) / $core_span * $curve_size)}]
    set gx [expr {min(max($gx, 0), $curve_size - 1)}]
    set gy [expr {min(max($gy, 0), $curve_size - 1)}]
    lappend keyed [list [::stitch_hilbert $curve_size $gx $gy] [lindex $item 6] $item]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

# Cut the order into pieces, at most the given length each
proc ::stitch_cut {ordered limit} {
    set pieces {}
    set piece {}
    set running 0
    foreach item $ordered {
        set weight [lindex $item 2]
        if {[llength $piece] && $running + $weight > $limit} {
            lappend pieces $piece
            set piece {}
            set running 0
        }
        lappend piece $item
        incr running $weight
    }
    lappend pieces $piece
}

# Find the shortest longest chain by bisection, then split the longest
# pieces if fewer than eight came out
set total 0
set heaviest 0
foreach item $ordered {
    incr total [lindex $item 2]
    set heaviest [expr {max($heaviest, [lindex $item 2])}]
}
set low [expr {max($heaviest, ($total + $chain_count - 1) / $chain_count)}]
set high $total
while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[llength [::stitch_cut $ordered $middle]] <= $chain_count} {
        set high $middle
    } else {
        set low [expr {$middle + 1}]
    }
}
set pieces [::stitch_cut $ordered $low]
while {[llength $pieces] < $chain_count} {
    set longest 0
    for {set k 1} {$k < [llength $pieces]} {incr k} {
        if {[llength [lindex $pieces $k]] > [llength [lindex $pieces $longest]]} {
            set longest $k
        }
    }
    set piece [lindex $pieces $longest]
    set half [expr {[llength $piece] / 2}]
    set pieces [lreplace $pieces $longest $longest [lrange $piece 0 [expr {$half - 1}]] [lrange $piece $half end]]
}
puts "scan_stitch: $total bits, at most $low a chain"

# Give each piece the chain whose pads lie nearest its ends, trying every
# assignment; a piece may run either way
set cost {}
for {set k 0} {$k < $chain_count} {incr k} {
    set piece [lindex $pieces $k]
    set start [lrange [lindex $piece 0] 0 1]
    set end [lrange [lindex $piece end] 0 1]
    for {set c 0} {$c < $chain_count} {incr c} {
        set head [::stitch_center [[lindex $head_pads $c] getBBox]]
        set tail [::stitch_center [[lindex $tail_pads $c] getBBox]]
        set forward [expr {[::stitch_distance $head $start] + [::stitch_distance $end $tail]}]
        set backward [expr {[::stitch_distance $head $end] + [::stitch_distance $start $tail]}]
        dict set cost $k,$c [expr {min($forward, $backward)}]
        dict set reverse $k,$c [expr {$backward < $forward}]
    }
}

set ::stitch_best_cost Inf
set ::stitch_best {}
proc ::stitch_assign {cost count taken chosen sum} {
    set k [llength $chosen]
    if {$sum >= $::stitch_best_cost} return
    if {$k == $count} {
        set ::stitch_best_cost $sum
        set ::stitch_best $chosen
        return
    }
    for {set c 0} {$c < $count} {incr c} {
        if {[lsearch -exact $taken $c] >= 0} continue
        ::stitch_assign $cost $count [concat $taken $c] [concat $chosen $c] [expr {$sum + [dict get $cost $k,$c]}]
    }
}
::stitch_assign $cost $chain_count {} {} 0

# Falling-edge flops go first in their chain, ahead of the output
# register in front of the pad, since a rising-edge flop ahead of one would
# pass its bit on within the same cycle. Those flops are clocked from sck or
# tck in function, where the bound on the GPIO inputs does not reach them.
set chains [lrepeat $chain_count {}]
for {set k 0} {$k < $chain_count} {incr k} {
    set c [lindex $::stitch_best $k]
    set piece [lindex $pieces $k]
    if {[dict get $reverse $k,$c]} {
        set piece [lreverse $piece]
    }
    set first [lmap item $piece { if {[lindex $item 3]} { set item } else continue }]
    set rest [lmap item $piece { if {![lindex $item 3]} { set item } else continue }]
    set head [lindex $head_flops $c]
    lset chains $c [concat $first [list [list {*}[::stitch_center [$head getBBox]] 1 0 flop $head 0]] $rest]
}

# Free the blocks' scan inputs from their tie
foreach inst $blocks {
    for {set segment 0} {$segment < 2} {incr segment} {
        set iterm [$inst findITerm "scan_in\[$segment\]"]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $iterm disconnect
            if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
                set driver [::driver_of $net]
                if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$driver getInst]
                }
            }
        }
    }
}

set mux_master [$db findMaster sg13g2_mux2_1]
for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]

    # Keep the chain from ending on a synchronizer's first stage
    set last [lindex $chain end]
    if {[lindex $last 4] eq "flop" && [string match *first_stage* [[lindex $last 5] getName]]} {
        set chain [linsert [lrange $chain 0 end-1] end-1 $last]
    }

    # Take the chain in from its pad
    set head_pad [lindex $head_pads $c]
    set head_net [[$head_pad findITerm p2c] getNet]
    set previous $head_net
    set length 0
    set wire 0
    set place [::stitch_center [$head_pad getBBox]]
    foreach item $chain {
        lassign $item x y weight falling kind inst segment
        set wire [expr {$wire + [::stitch_distance $place [list $x $y]]}]
        set place [list $x $y]
        incr length $weight
        if {$kind eq "flop"} {
            [$inst findITerm SCD] connect $previous
            set previous [::stitch_net_of [$inst findITerm Q]]
        } else {
            [$inst findITerm "scan_in\[$segment\]"] connect $previous
            set previous [::stitch_net_of [$inst findITerm "scan_out\[$segment\]"]]
        }
    }

    # Drive the chain's end out through a mux ahead of the pad, selected by
    # test_mode, because synthesis reduced the tied-low chain end of the
    # override to a constant
    set tail_pad [lindex $tail_pads $c]
    set pad_input [$tail_pad findITerm c2p]
    set functional [$pad_input getNet]
    set pad_net [odb::dbNet_create $::chip_block scan_chain_out_$c]
    set mux [odb::dbInst_create $::chip_block $mux_master scan_out_mux_$c]
    $pad_input disconnect
    $pad_input connect $pad_net
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $pad_net
    ::stitch_beside_pad $mux $tail_pad
    set wire [expr {$wire + [::stitch_distance $place [::stitch_center [$tail_pad getBBox]]]}]

    set falling [llength [lmap item $chain { if {[lindex $item 3]} { set item } else continue }]]
    set segments [llength [lmap item $chain { if {[lindex $item 4] eq "block"} { set item } else continue }]]
    puts [format "scan_stitch: chain %d from gpio\[%d\] to gpio\[%d\]: %d bits, %d block segments, %d falling-edge flops first, about %.0f um between cells" \
        $c $c [expr {$c + $chain_count}] $length $segments $falling [expr {double($wire) / $::dbu}]]
}
puts "scan_stitch: $flop_count chip flops ($falling_count on the falling edge) and [llength $blocks] blocks in $chain_count chains"

# Give the falling-edge flops a shift enable of their own
# Their scan enable has half a shift period from the scan_en pad, and on
# the one enable net the placement repair's chain of buffers reached them
# up to 16 ns after the pad, 5 ns late. Two buffers beside the pad split
# its net, so that the repair buffers the falling-edge flops' net apart.
set enable_pad [::stitch_find_inst u_pad_scan_en.u_cell]
set enable_input [[$enable_pad findITerm p2c] getNet]
set buffer_master [$db findMaster sg13g2_buf_8]
set enables {}
set enable_buffers {}
foreach edge {rise fall} {
    set buffer [odb::dbInst_create $::chip_block $buffer_master scan_enable_${edge}_buffer]
    set net [odb::dbNet_create $::chip_block scan_enable_$edge]
    [$buffer findITerm X] connect $net
    ::stitch_beside_pad $buffer $enable_pad
    dict set enables $edge $net
    lappend enable_buffers $buffer
}
set moved 0
foreach iterm [$enable_input getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set edge rise
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [::stitch_falling $inst]} {
        set edge fall
        incr moved
    }
    $iterm disconnect
    $iterm connect [dict get $enables $edge]
}
foreach buffer $enable_buffers {
    [$buffer findITerm A] connect $enable_input
}
puts "scan_stitch: shift enable split at the pad, $moved falling-edge flops on [[dict get $enables fall] getName]"
