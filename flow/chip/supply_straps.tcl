# Core supply pad straps

# Each VDD and VSS pad joins its own ring by a strap from the pin on the
# pad's core side. A strap to the outer ring stays on that ring's layer. A
# strap to the inner ring crosses the outer one on the other top layer and
# drops onto its ring through an array of vias. The strap takes the first
# place along the pin that clears every other net's wires on its layer.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strap_width [expr {round(16.0 * $dbu)}]
set clearance [expr {round(3.0 * $dbu)}]
set via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(2.2 * $dbu)}]
set via_reach [expr {round(0.95 * $dbu)}]

# Collect each supply net's ring segments and its wires on the top layers
proc net_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            lappend shapes [list [[$box getTechLayer] getName] [$box getWireShapeType] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set supply_nets {}
foreach name {VDD VSS} {
    dict set supply_nets $name [$block findNet $name]
}
set all_shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach shape [net_shapes $net] {
            lappend all_shapes [list [$net getName] {*}$shape]
        }
    }
}

# Find the ring segment of a net that faces a side
proc facing_ring {shapes side} {
    set best {}
    foreach shape $shapes {
        lassign $shape layer type x0 y0 x1 y1
        if {$type ne "RING"} continue
        set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
        if {$side in {west east} && !$vertical} continue
        if {$side in {south north} && $vertical} continue
        set position [dict get {west 0 east 0 south 1 north 1} $side]
        set centre [expr {$position ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        set outward [expr {$side in {west south} ? -$centre : $centre}]
        if {$best eq "" || $outward > [lindex $best 0]} {
            set best [list $outward $shape]
        }
    }
    return [lindex $best 1]
}

set straps 0
set sources {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_IOPad(Vdd|Vss)$} $master -> kind]} continue
    set net_name [string toupper $kind]
    set net [dict get $supply_nets $net_name]
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set box [$inst getBBox]

    # Find the pad's side and the span of its core-side pin
    if {[$box xMax] <= [$core xMin]} {
        set side west
    } elseif {[$box xMin] >= [$core xMax]} {
        set side east
    } elseif {[$box yMax] <= [$core yMin]} {
        set side south
    } else {
        set side north
    }
    set vertical_strap [expr {$side in {south north}}]
    if {$vertical_strap} {
        set span [list [expr {[$box xMin] + 5 * $dbu}] [expr {[$box xMax] - 5 * $dbu}]]
        set edge [expr {$side eq "south" ? [$box yMax] : [$box yMin]}]
    } else {
        set span [list [expr {[$box yMin] + 5 * $dbu}] [expr {[$box yMax] - 5 * $dbu}]]
        set edge [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
    }

    # Decide between the ring's own layer and a crossing on the other one
    set ring [facing_ring [net_shapes $net] $side]
    set outer [facing_ring [net_shapes [dict get $supply_nets $other]] $side]
    if {$ring eq "" || $outer eq ""} {
        error "supply_straps.tcl: no $side ring segment for [$inst getName]"
    }
    lassign $ring ring_layer - rx0 ry0 rx1 ry1
    set ring_reach [expr {$vertical_strap ? ($side eq "south" ? $ry1 : $ry0) : ($side eq "west" ? $rx1 : $rx0)}]
    set other_reach [expr {$vertical_strap ? ($side eq "south" ? [lindex $outer 5] : [lindex $outer 3]) : ($side eq "west" ? [lindex $outer 4] : [lindex $outer 2])}]
    set crossing [expr {abs($other_reach - $edge) < abs($ring_reach - $edge)}]
    set layer_name [expr {$crossing ? ($ring_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1") : $ring_layer}]
    set far [expr {$vertical_strap ? ($side eq "south" ? $ry1 : $ry0) : ($side eq "west" ? $rx1 : $rx0)}]
    set near [expr {$side in {west south} ? $edge - 3 * $dbu : $edge + 3 * $dbu}]
    set low [expr {min($near, $far)}]
    set high [expr {max($near, $far)}]

    # Slide the strap along the pin until it clears other nets' wires
    set placed {}
    for {set start [lindex $span 0]} {$start + $strap_width <= [lindex $span 1]} {incr start [expr {$dbu / 2}]} {
        set rect [expr {$vertical_strap ? [list $start $low [expr {$start + $strap_width}] $high] : [list $low $start $high [expr {$start + $strap_width}]]}]
        lassign $rect x0 y0 x1 y1
        set keep [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
        set free 1
        foreach shape $all_shapes {
            lassign $shape owner layer - sx0 sy0 sx1 sy1
            if {$owner eq $net_name || $layer ne $layer_name} continue
            if {[overlaps $keep [list $sx0 $sy0 $sx1 $sy1]]} {
                set free 0
                break
            }
        }
        if {$free} {
            set placed $rect
            break
        }
    }
    if {$placed eq ""} {
        error "supply_straps.tcl: no free place on $layer_name for a strap from [$inst getName]"
    }

    # Draw the strap and, across the outer ring, the vias onto its own ring
    lassign $placed x0 y0 x1 y1
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 STRIPE
    set vias 0
    if {$crossing} {
        set vx0 [expr {max($x0, $rx0) + $via_reach}]
        set vy0 [expr {max($y0, $ry0) + $via_reach}]
        set vx1 [expr {min($x1, $rx1) - $via_reach}]
        set vy1 [expr {min($y1, $ry1) - $via_reach}]
        for {set x $vx0} {$x <= $vx1} {incr x $via_pitch} {
            for {set y $vy0} {$y <= $vy1} {incr y $via_pitch} {
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr vias
            }
        }
        if {$vias == 0} {
            error "supply_straps.tcl: the strap from [$inst getName] leaves no room for vias on its ring"
        }
    }
    lappend all_shapes [list $net_name $layer_name STRIPE $x0 $y0 $x1 $y1]
    incr straps

    # Report the feed point at the pad's end of the strap
    set feed_x [expr {$vertical_strap ? ($x0 + $x1) / 2.0 / $dbu : ($side eq "west" ? $x0 + 1.5 * $dbu : $x1 - 1.5 * $dbu) / double($dbu)}]
    set feed_y [expr {$vertical_strap ? ($side eq "south" ? $y0 + 1.5 * $dbu : $y1 - 1.5 * $dbu) / double($dbu) : ($y0 + $y1) / 2.0 / $dbu}]
    dict lappend sources $net_name [format {["%s", %.2f, %.2f]} $layer_name $feed_x $feed_y]
    puts [format "supply_straps: %s (%s, %s side) to its ring on %s, %.1f by %.1f um, %d vias" \
        [$inst getName] $net_name $side $layer_name [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $vias]
}
if {$straps != 12} {
    error "supply_straps.tcl: $straps straps for the 12 core supply pads"
}

# Print the feed points as the sign-off configuration takes them
dict for {name points} $sources {
    puts "supply_straps: sources.$name = \[[join $points {, }]\]"
}
