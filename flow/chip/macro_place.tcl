# Block and bank placement

# Room kept free beside the pads, between the rows and around the banks
set ::edge_room 40.0
set ::block_gap 20.0
set ::channel_height 200.0
set ::bank_pin_channel 50.0
set ::bank_gap 40.0
set ::bank_halo 3.0
set ::keepout_room 30.0

set ::chip_block [ord::get_db_block]
set ::dbu [$::chip_block getDbUnitsPerMicron]
set core [$::chip_block getCoreArea]
set ::core_x0 [expr {[$core xMin] / double($::dbu)}]
set ::core_y0 [expr {[$core yMin] / double($::dbu)}]
set ::core_x1 [expr {[$core xMax] / double($::dbu)}]
set ::core_y1 [expr {[$core yMax] / double($::dbu)}]

# Snap to the placement grid
proc snap_x {value} {
    expr {$::core_x0 + floor(($value - $::core_x0) / 0.48) * 0.48}
}

proc snap_y {value} {
    expr {$::core_y0 + floor(($value - $::core_y0) / 3.78) * 3.78}
}

# Find the instances of a master, ordered by their array index
proc instances_of {master_name} {
    set found {}
    foreach inst [$::chip_block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set name [$inst getName]
            set index [regexp -all -inline {\d+} $name]
            lappend found [list [lindex $index end] $name $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 2 }]
}

# Put the lower left corner of the rotated outline at x, y
proc place_fixed {inst x y orient} {
    set dbu $::dbu
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus LOCKED
    puts [format "macro_place: %-28s %-5s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

# Block rows
# The top row runs west to east at R0, and the bottom row east to west at
# R180, each block below its chain neighbour of the top row, so both rows
# face the channel and the chain turns at the east end. Seven blocks put
# four in the top row.
set blocks [instances_of udb_block]
set block_count [llength $blocks]
if {$block_count < 5 || $block_count > 7} {
    error "macro_place.tcl: $block_count udb_block instances, 5 to 7 expected"
}
set top_count [expr {$block_count == 7 ? 4 : 3}]
set master [[lindex $blocks 0] getMaster]
set block_width [expr {[$master getWidth] / double($::dbu)}]
set block_height [expr {[$master getHeight] / double($::dbu)}]
set top_y [snap_y [expr {$::core_y1 - $::edge_room - $block_height}]]
set bottom_y [snap_y [expr {$top_y - $::channel_height - $block_height}]]
set column_x {}
for {set i 0} {$i < $top_count} {incr i} {
    lappend column_x [snap_x [expr {$::core_x0 + $::edge_room + $i * ($block_width + $::block_gap)}]]
}
for {set b 0} {$b < $block_count} {incr b} {
    if {$b < $top_count} {
        place_fixed [lindex $blocks $b] [lindex $column_x $b] $top_y R0
    } else {
        set column [expr {2 * $top_count - 1 - $b}]
        place_fixed [lindex $blocks $b] [lindex $column_x $column] $bottom_y R180
    }
}
set rows_east [expr {[lindex $column_x end] + $block_width}]

# Keep-out corner
# North-east of the top row, a tenth of the core, no wider than about a
# third of the core so that the north and east pads beside it can be
# supplies. Its edges are snapped to the rows, since the straps that it cuts
# would otherwise end off the manufacturing grid. Placement and routing blockages on every layer keep cells and
# signal wires out, and the grid leaves it bare.
set core_area [expr {($::core_x1 - $::core_x0) * ($::core_y1 - $::core_y0)}]
set keepout_width [expr {min($::core_x1 - $rows_east - $::keepout_room, 0.35 * ($::core_x1 - $::core_x0))}]
set keepout_height [expr {0.1 * $core_area / $keepout_width}]
set ::keepout [list [snap_x [expr {$::core_x1 - $keepout_width}]] [snap_y [expr {$::core_y1 - $keepout_height}]] $::core_x1 $::core_y1]
lassign $::keepout kx0 ky0 kx1 ky1
odb::dbBlockage_create $::chip_block [expr {round($kx0 * $::dbu)}] [expr {round($ky0 * $::dbu)}] \
    [expr {round($kx1 * $::dbu)}] [expr {round($ky1 * $::dbu)}]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $::chip_block $layer [expr {round($kx0 * $::dbu)}] [expr {round($ky0 * $::dbu)}] \
        [expr {round($kx1 * $::dbu)}] [expr {round($ky1 * $::dbu)}]
}
puts [format "macro_place: keep-out (%.2f, %.2f) to (%.2f, %.2f), %.1f%% of the core" \
    $kx0 $ky0 $kx1 $ky1 [expr {100.0 * ($kx1 - $kx0) * ($ky1 - $ky0) / $core_area}]]

# Banks
# Facing pairs in the south-east: the bank at R90 has its pins on its east
# edge and the bank at R270 on its west edge, so both face the pin channel
# between them, which opens north towards the engine. Each side of a pair
# holds two banks, one above the other.
set banks [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set master [[lindex $banks 0] getMaster]
set bank_width [expr {[$master getHeight] / double($::dbu)}]
set bank_height [expr {[$master getWidth] / double($::dbu)}]
set pair_width [expr {2 * $bank_width + $::bank_pin_channel}]
set pair_count [expr {[llength $banks] / 4}]
set banks_x0 [expr {$::core_x1 - $::edge_room - $pair_count * $pair_width - ($pair_count - 1) * 2 * $::block_gap}]
if {$banks_x0 < $rows_east + $::edge_room} {
    puts "macro_place: warning, the banks reach under the bottom row"
}
foreach bank $banks index [lsort -integer [lmap bank $banks { lindex [regexp -all -inline {\d+} [$bank getName]] end }]] {
    set pair [expr {$index / 4}]
    set level [expr {($index % 4) / 2}]
    set side [expr {$index % 2}]
    set x [expr {$banks_x0 + $pair * ($pair_width + 2 * $::block_gap) + $side * ($bank_width + $::bank_pin_channel)}]
    set y [expr {$::core_y0 + $::edge_room + $level * ($bank_height + $::bank_gap)}]
    place_fixed $bank [snap_x $x] [snap_y $y] [expr {$side ? "R270" : "R90"}]
}

# Bank halo
# On one long side the banks' NWell reaches 0.225 um past their outline,
# and a standard cell's NWell reaches 0.24 um past its own, so the rows
# beside it came 1.715 um from the bank's NWell against the 1.8 um of
# NW.b1. A hard blockage around every bank keeps cells and fill cells out,
# as in the keep-out corner; the flow's soft blockages around the macros
# hold only in global placement.
foreach bank $banks {
    set box [$bank getBBox]
    set halo [expr {round($::bank_halo * $::dbu)}]
    odb::dbBlockage_create $::chip_block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
puts [format "macro_place: %d banks kept %.1f um clear of cells" [llength $banks] $::bank_halo]
