# Core supply pad straps

# Each VDD and VSS pad joins its own ring by a strap from the pad ring's
# rail of its net inside the pad: VDD's rail is open on TopMetal2 at 23.5
# to 38.5 um from the pad's inner edge, VSS's on TopMetal1 at 2 to 20 um.
# The strap leaves the pad on that layer. Where it must cross the other
# ring on the same layer it steps to the other top layer in the gap
# between the pads and the rings, and it drops onto a ring of the other
# layer through an array of vias. The strap takes the first place along the
# pad that clears every other net's wires on its layers.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strap_width [expr {round(10.0 * $dbu)}]
set ::via [$tech findVia TopVia2EWNS]
set ::via_pitch [expr {round(2.2 * $dbu)}]
set ::via_reach [expr {round(0.95 * $dbu)}]
set pad_layer {VDD TopMetal2 VSS TopMetal1}

# Keep 5 um on TopMetal2, whose wide lines need it over runs of 50 um
set clearances [dict create TopMetal1 [expr {round(2.0 * $dbu)}] TopMetal2 [expr {round(5.0 * $dbu)}]]
set pad_depth {VDD 37.0 VSS 18.0}
set feed_depth {VDD 30.0 VSS 10.0}

# Collect each supply net's wires on the top layers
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

proc other_layer {layer} {
    expr {$layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}
}

set ::via_space [expr {round(1.1 * $dbu)}]
set ::grid_vias {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend ::grid_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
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
        set centre [expr {$side in {west east} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        set outward [expr {$side in {west south} ? -$centre : $centre}]
        if {$best eq "" || $outward > [lindex $best 0]} {
            set best [list $outward $shape]
        }
    }
    return [lindex $best 1]
}

# Distance of a ring's near and far edges from the pads' inner edge
proc ring_reach {ring side edge} {
    lassign $ring - - x0 y0 x1 y1
    switch $side {
        west {list [expr {$x0 - $edge}] [expr {$x1 - $edge}]}
        east {list [expr {$edge - $x1}] [expr {$edge - $x0}]}
        south {list [expr {$y0 - $edge}] [expr {$y1 - $edge}]}
        north {list [expr {$edge - $y1}] [expr {$edge - $y0}]}
    }
}

# Turn a span across the side (distance from the inner edge, negative into
# the pad) and along it into a box
proc side_box {side edge across_from across_to along_from along_to} {
    set low [expr {min($across_from, $across_to)}]
    set high [expr {max($across_from, $across_to)}]
    switch $side {
        west {list [expr {$edge + $low}] $along_from [expr {$edge + $high}] $along_to}
        east {list [expr {$edge - $high}] $along_from [expr {$edge - $low}] $along_to}
        south {list $along_from [expr {$edge + $low}] $along_to [expr {$edge + $high}]}
        north {list $along_from [expr {$edge - $high}] $along_to [expr {$edge - $low}]}
    }
}

# Place an array of vias over the overlap of two boxes
# The flow sources this script inside a procedure, so the via settings
# that this procedure shares are global.
# A via keeps its distance from the grid's own vias there, whose cuts lie
# on another pitch.
proc via_array {swire box other} {
    lassign $box ax0 ay0 ax1 ay1
    lassign $other bx0 by0 bx1 by1
    set reach [expr {$::via_reach + $::via_space}]
    set count 0
    for {set x [expr {max($ax0, $bx0) + $::via_reach}]} {$x <= min($ax1, $bx1) - $::via_reach} {incr x $::via_pitch} {
        for {set y [expr {max($ay0, $by0) + $::via_reach}]} {$y <= min($ay1, $by1) - $::via_reach} {incr y $::via_pitch} {
            set near 0
            foreach taken $::grid_vias {
                if {[overlaps [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] $taken]} {
                    set near 1
                    break
                }
            }
            if {$near} continue
            odb::dbSBox_create $swire $::via $x $y STRIPE
            incr count
        }
    }
    return $count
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

    # Find the pad's side, inner edge and the span along the side
    if {[$box xMax] <= [$core xMin]} {
        set side west
        set edge [$box xMax]
    } elseif {[$box xMin] >= [$core xMax]} {
        set side east
        set edge [$box xMin]
    } elseif {[$box yMax] <= [$core yMin]} {
        set side south
        set edge [$box yMax]
    } else {
        set side north
        set edge [$box yMin]
    }
    if {$side in {west east}} {
        set span [list [expr {[$box yMin] + 8 * $dbu}] [expr {[$box yMax] - 8 * $dbu}]]
    } else {
        set span [list [expr {[$box xMin] + 8 * $dbu}] [expr {[$box xMax] - 8 * $dbu}]]
    }

    # Plan the strap's pieces: across the side, on a layer
    set ring [facing_ring [net_shapes $net] $side]
    set outer [facing_ring [net_shapes [dict get $supply_nets $other]] $side]
    if {$ring eq "" || $outer eq ""} {
        error "supply_straps.tcl: no $side ring segment for [$inst getName]"
    }
    set ring_layer [lindex $ring 0]
    set outer_layer [lindex $outer 0]
    lassign [ring_reach $ring $side $edge] - ring_far
    lassign [ring_reach $outer $side $edge] outer_near -
    set start [expr {-round([dict get $pad_depth $net_name] * $dbu)}]
    set layer [dict get $pad_layer $net_name]
    set crossing [expr {$outer_near < $ring_far && $outer_layer eq $layer}]
    if {$crossing} {
        set step_from [expr {round(4.0 * $dbu)}]
        set step_to [expr {$outer_near - round(4.0 * $dbu)}]
        set pieces [list [list $layer $start $step_to] [list [other_layer $layer] $step_from $ring_far]]
    } else {
        set pieces [list [list $layer $start $ring_far]]
    }

    # Slide the strap along the pad until every piece clears other nets
    set placed {}
    for {set along [lindex $span 0]} {$along + $strap_width <= [lindex $span 1]} {incr along [expr {$dbu / 2}]} {
        set boxes {}
        set free 1
        foreach piece $pieces {
            lassign $piece piece_layer from to
            set piece_box [side_box $side $edge $from $to $along [expr {$along + $strap_width}]]
            lassign $piece_box x0 y0 x1 y1
            set clearance [dict get $clearances $piece_layer]
            set keep [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
            foreach shape $all_shapes {
                lassign $shape owner shape_layer - sx0 sy0 sx1 sy1
                if {$owner eq $net_name || $shape_layer ne $piece_layer} continue
                if {[overlaps $keep [list $sx0 $sy0 $sx1 $sy1]]} {
                    set free 0
                    break
                }
            }
            lappend boxes [list $piece_layer $piece_box]
        }
        if {$free} {
            set placed $boxes
            break
        }
    }
    if {$placed eq ""} {
        error "supply_straps.tcl: no free place for a strap from [$inst getName]"
    }

    # Draw the pieces and the vias between them and onto the ring
    set swire [odb::dbSWire_create $net ROUTED]
    foreach piece $placed {
        lassign $piece piece_layer piece_box
        odb::dbSBox_create $swire [$tech findLayer $piece_layer] {*}$piece_box STRIPE
        lappend all_shapes [list $net_name $piece_layer STRIPE {*}$piece_box]
    }
    set vias 0
    if {[llength $placed] == 2} {
        set vias [via_array $swire [lindex $placed 0 1] [lindex $placed 1 1]]
    }
    set last [lindex $placed end]
    if {[lindex $last 0] ne $ring_layer} {
        set ring_vias [via_array $swire [lindex $last 1] [lrange $ring 2 5]]
        if {$ring_vias == 0} {
            error "supply_straps.tcl: the strap from [$inst getName] leaves no room for vias on its ring"
        }
        incr vias $ring_vias
    }
    incr straps

    # Report the feed point on the pad's rail
    lassign [lindex $placed 0] first_layer first_box
    set depth [expr {-round([dict get $feed_depth $net_name] * $dbu)}]
    lassign [side_box $side $edge $depth $depth 0 0] feed_x feed_y
    if {$side in {west east}} {
        set feed_y [expr {([lindex $first_box 1] + [lindex $first_box 3]) / 2}]
    } else {
        set feed_x [expr {([lindex $first_box 0] + [lindex $first_box 2]) / 2}]
    }
    dict lappend sources $net_name [format {["%s", %.2f, %.2f]} $first_layer [expr {$feed_x / double($dbu)}] [expr {$feed_y / double($dbu)}]]
    puts [format "supply_straps: %s (%s, %s side) to its ring on %s, %d pieces, %d vias" \
        [$inst getName] $net_name $side $ring_layer [llength $placed] $vias]
}
if {$straps != 12} {
    error "supply_straps.tcl: $straps straps for the 12 core supply pads"
}

# Print the feed points as the sign-off configuration takes them
dict for {name points} $sources {
    puts "supply_straps: sources.$name = \[[join $points {, }]\]"
}
