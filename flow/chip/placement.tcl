# Placement regions beside the pads

# Each GPIO's first synchronizer stage and its output and enable registers
# get a box in front of their pad, so that the pad paths of both directions
# stay within one period. The MISO and TDO registers get one in front of
# theirs, since MISO has only 6 ns from the falling edge of sck to its pin.
set ::pad_box_depth 60.0
set ::pad_box_width 100.0

set ::chip_block [ord::get_db_block]
set ::dbu [$::chip_block getDbUnitsPerMicron]

# Find the pad cell on a port
proc pad_of {port} {
    set net [[$::chip_block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    error "placement.tcl: no pad cell on $port"
}

# Remove the soft blockages that the macro placer puts into narrow strips
# between a macro and the core edge, where they overlap a box. The halos
# that overlap a macro stay.
proc overlaps {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other u0 v0 u1 v1
    expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}
}

proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc clear_soft_blockages {box} {
    set macros {}
    foreach inst [$::chip_block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros [box_of [$inst getBBox]]
        }
    }
    foreach blockage [$::chip_block getBlockages] {
        if {![$blockage isSoft]} continue
        set shape [box_of [$blockage getBBox]]
        if {![overlaps $box $shape]} continue
        if {[llength [lmap macro $macros { if {[overlaps $macro $shape]} { set macro } else continue }]]} continue
        odb::dbBlockage_destroy $blockage
    }
}

# Move a box along the core edge until it clears the hard blockages (the
# keep-out corner): down for a box on the west or east edge, west for one
# on the north or south edge. A blockage that stops short of the core edge
# (a bank halo) only trims the box's inner side.
proc clear_hard_blockages {box upright} {
    lassign [box_of [$::chip_block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    foreach blockage [$::chip_block getBlockages] {
        if {[$blockage isSoft]} continue
        set shape [box_of [$blockage getBBox]]
        if {![overlaps $box $shape]} continue
        lassign $box x0 y0 x1 y1
        lassign $shape u0 v0 u1 v1
        if {$upright && $x1 == $core_x1 && $u1 < $x1} {
            set box [list $u1 $y0 $x1 $y1]
        } elseif {$upright && $x0 == $core_x0 && $u0 > $x0} {
            set box [list $x0 $y0 $u0 $y1]
        } elseif {!$upright && $y1 == $core_y1 && $v1 < $y1} {
            set box [list $x0 $v1 $x1 $y1]
        } elseif {!$upright && $y0 == $core_y0 && $v0 > $y0} {
            set box [list $x0 $y0 $x1 $v0]
        } elseif {$upright} {
            set shift [expr {$y1 - $v0}]
            set box [list $x0 [expr {$y0 - $shift}] $x1 [expr {$y1 - $shift}]]
        } else {
            set shift [expr {$x1 - $u0}]
            set box [list [expr {$x0 - $shift}] $y0 [expr {$x1 - $shift}] $y1]
        }
    }
    return $box
}

# Make a region in front of a port's pad and put the named cells in it
# The database keeps the escapes of bus indices in its names, so they are
# matched without them.
proc region_beside {port patterns} {
    set core [$::chip_block getCoreArea]
    set pad [[pad_of $port] getBBox]
    set depth [expr {round($::pad_box_depth * $::dbu)}]
    set half [expr {round($::pad_box_width * $::dbu / 2)}]
    set x_middle [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set y_middle [expr {([$pad yMin] + [$pad yMax]) / 2}]
    if {[$pad xMax] <= [$core xMin]} {
        set box [list [$core xMin] [expr {$y_middle - $half}] [expr {[$core xMin] + $depth}] [expr {$y_middle + $half}]]
    } elseif {[$pad xMin] >= [$core xMax]} {
        set box [list [expr {[$core xMax] - $depth}] [expr {$y_middle - $half}] [$core xMax] [expr {$y_middle + $half}]]
    } elseif {[$pad yMax] <= [$core yMin]} {
        set box [list [expr {$x_middle - $half}] [$core yMin] [expr {$x_middle + $half}] [expr {[$core yMin] + $depth}]]
    } else {
        set box [list [expr {$x_middle - $half}] [expr {[$core yMax] - $depth}] [expr {$x_middle + $half}] [$core yMax]]
    }
    set box [clear_hard_blockages $box [expr {[$pad xMax] <= [$core xMin] || [$pad xMin] >= [$core xMax]}]]
    set name [string map {[ _ ] {}} $port]
    set region [odb::dbRegion_create $::chip_block beside_$name]
    odb::dbBox_create $region {*}$box
    clear_soft_blockages $box
    set count 0
    foreach pattern $patterns {
        foreach inst [$::chip_block getInsts] {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                $region addInst $inst
                incr count
            }
        }
    }
    if {$count == 0} {
        error "placement.tcl: no cell matches $patterns"
    }
}

# GPIO registers
# Pad g is pad j of group w, with g = 4 w + j.
for {set g 0} {$g < 32} {incr g} {
    set group [expr {$g / 4}]
    set pad [expr {$g % 4}]
    region_beside gpio\[$g\] [list \
        "u_gpio.g_sync\\\[$g\\\].u_sync.first_stage*" \
        "u_gpio.g_sync\\\[$g\\\].u_test_select.*" \
        "u_gpio.g_group\\\[$group\\\].g_pad\\\[$pad\\\].out_register*" \
        "u_gpio.g_group\\\[$group\\\].g_pad\\\[$pad\\\].enable_register*"]
}

# Pad paths of the GPIO outputs
# The cells that feed nothing but a GPIO pad's data or enable input, back
# to the registers, go into the pad's box too. These are the boundary-scan
# select and the test-mode override. Placed freely, they sat beside the
# boundary-scan update stage, up to 300 um from the pad, and the path from
# an output register to its pin ran there and back.
source $::env(CHIP_FLOW)/netlist.tcl
set pad_path_count 0
for {set g 0} {$g < 32} {incr g} {
    set region [$::chip_block findRegion beside_gpio_$g]
    foreach inst [lindex [::pad_path_cells [pad_of gpio\[$g\]]] 0] {
        $region addInst $inst
        incr pad_path_count
    }
}
puts "placement: $pad_path_count cells of the GPIO pad paths in their pads' boxes"

# SPI and TAP outputs
region_beside spi_miso [list "u_spi.shift_out*"]
region_beside jtag_tdo [list "u_tap.tdo*"]
