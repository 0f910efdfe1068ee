# Floorplan and scan target check

# LEVEL (block or chip), DEF, LEFS (technology first), SCAN_IN_PATTERN,
# SCAN_OUT_PATTERN, TOP_LAYER and EXPECT_SCAN come from the environment.
set level $::env(LEVEL)
set failures 0

proc report_rule {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Read the layout
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[string match "PAD*" $type] || [string match "CORNER*" $type]} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.1f x %.1f um, cells %d (%.0f um2), macros %.0f um2" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    $cell_count $cell_area $macro_area]

# Return the side of the die that a point lies on
proc die_side {x y die} {
    set distances [list \
        west [expr {$x - [$die xMin]}] \
        east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] \
        north [expr {[$die yMax] - $y}]]
    set best ""
    set best_distance ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $best_distance} {
            set best $side
            set best_distance $distance
        }
    }
    return $best
}

if {$level eq "block"} {
    # Check utilization
    report_rule utilization [expr {$utilization >= 40.0 && $utilization <= 70.0}] \
        [format "%.1f%% (40 to 70)" $utilization]

    # Check pin sides and layers
    set wrong_side {}
    set wrong_layer {}
    set pin_count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set expected south
        if {[string match "lsb_*" $name]} {
            set expected west
        } elseif {[string match "msb_*" $name]} {
            set expected east
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr pin_count
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set side [die_side $x $y $die]
                if {$side ne $expected} {
                    lappend wrong_side "$name ($side)"
                }
                set layer [[$box getTechLayer] getName]
                if {$layer ni {Metal2 Metal3 Metal4}} {
                    lappend wrong_layer "$name ($layer)"
                }
            }
        }
    }
    report_rule pin_sides [expr {[llength $wrong_side] == 0 && $pin_count > 0}] \
        "$pin_count pin shapes, wrong side: [lrange $wrong_side 0 9]"
    report_rule pin_layers [expr {[llength $wrong_layer] == 0}] \
        "wrong layer: [lrange $wrong_layer 0 9]"

    # Check supply pins on TopMetal1
    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend supply_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    report_rule supply_pins [expr {$supply_layers eq "TopMetal1"}] \
        "supply pin layers: $supply_layers"

    set expected_chains 2
} else {
    # Report utilization with the blocks at their outlines
    # The 48% target counts the blocks by their cell area, which
    # scripts/check_utilization.tcl reads from both levels.
    puts [format "utilization with block outlines: %.1f%%" $utilization]

    # Check the core is square
    set aspect [expr {double([$core dx]) / [$core dy]}]
    report_rule core_square [expr {abs($aspect - 1.0) < 0.02}] [format "aspect %.3f" $aspect]

    # Check block orientation by row
    set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set wrong_orientation {}
    set block_count 0
    set bank_count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set orient [$inst getOrient]
        if {$master eq "udb_block"} {
            incr block_count
            if {$y > $core_middle} {
                set expected R0
            } else {
                set expected R180
            }
            if {$orient ne $expected} {
                lappend wrong_orientation "[$inst getName] $orient"
            }
        } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
            incr bank_count
            if {$orient ni {R90 R270 MXR90 MYR90}} {
                lappend wrong_orientation "[$inst getName] $orient"
            }
        }
    }
    report_rule macro_orientation [expr {[llength $wrong_orientation] == 0 && $block_count >= 5 && $bank_count == 8}] \
        "$block_count blocks, $bank_count banks, wrong: $wrong_orientation"

    # Check the keep-out corner: a blockage at the north-east corner of the
    # core, at least a tenth of it, with no instance on it
    set keepout ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
            set keepout $box
        }
    }
    if {$keepout eq ""} {
        report_rule keepout 0 "no placement blockage at the north-east corner of the core"
    } else {
        set keepout_share [expr {double([$keepout xMax] - [$keepout xMin]) * ([$keepout yMax] - [$keepout yMin]) / ([$core dx] * double([$core dy]))}]
        set intruders {}
        foreach inst [$block getInsts] {
            set type [[$inst getMaster] getType]
            if {[string match "PAD*" $type] || [string match "CORNER*" $type]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
                lappend intruders [$inst getName]
            }
        }
        report_rule keepout [expr {$keepout_share >= 0.095 && [llength $intruders] == 0}] \
            [format "%.1f%% of the core, %d instances on it: %s" [expr {100.0 * $keepout_share}] [llength $intruders] [lrange $intruders 0 4]]
    }

    # Check sixteen pads per side
    set sides {west 0 east 0 south 0 north 0}
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {![string match "PAD*" $type] || [string match "*SPACER*" $type]} {
            continue
        }
        if {[string match "sg13g2_Filler*" [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set side [die_side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $die]
        dict incr sides $side
    }
    report_rule pads [expr {[dict get $sides west] == 16 && [dict get $sides east] == 16 && [dict get $sides north] == 16 && [dict get $sides south] == 16}] \
        "pads per side: $sides"

    set expected_chains 8
}

# Follow a net through buffers and inverters to the scan inputs and ports
# that it feeds
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match "sg13g2_buf*" $master] || [string match "sg13g2_dlygate*" $master] || [string match "sg13g2_inv*" $master]} {
            set out [$inst findITerm [expr {[string match "sg13g2_inv*" $master] ? "Y" : "X"}]]
            if {[$out getNet] ne "NULL"} {
                lappend loads {*}[chain_loads [$out getNet]]
            }
        } elseif {$pin eq "SCD"} {
            lappend loads [list flop $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match $::env(SCAN_OUT_PATTERN) [$bterm getName]]} {
            lappend loads [list port [$bterm getName]]
        }
    }
    return $loads
}

# Trace every chain from its scan input port to its scan output port
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_sdf*" $master]} {
        incr scan_flops
    } elseif {[string match "sg13g2_df*" $master]} {
        incr plain_flops
    }
}
set chains 0
set chained_flops 0
set broken {}
foreach bterm [$block getBTerms] {
    if {![string match $::env(SCAN_IN_PATTERN) [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set loads [chain_loads [$bterm getNet]]
    set length 0
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
        incr length
        set flop [lindex $loads 0 1]
        set q [$flop findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL" || $length > $scan_flops} {
            set loads {}
            break
        }
        set loads [chain_loads [$q getNet]]
    }
    if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} {
        incr chains
        incr chained_flops $length
        puts "chain [$bterm getName] -> [lindex $loads 0 1]: $length flops"
    } else {
        lappend broken "[$bterm getName] after $length flops"
    }
}
if {[info exists ::env(EXPECT_SCAN)] && $::env(EXPECT_SCAN) eq "1"} {
    report_rule scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops"
    report_rule scan_chains [expr {$chains == $expected_chains && $chained_flops == $scan_flops && [llength $broken] == 0}] \
        "$chains of $expected_chains chains, $chained_flops of $scan_flops flops, broken: $broken"
}

# Check that no signal wire lies above the top routing layer
set top_layer [[[ord::get_db] getTech] findLayer $::env(TOP_LAYER)]
set high_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                lappend high_nets [$net getName]
                break
            }
        }
    }
}
report_rule routing_layers [expr {[llength $high_nets] == 0}] \
    "[llength $high_nets] signal nets above $::env(TOP_LAYER): [lrange $high_nets 0 4]"

puts "check_floorplan $level: $failures failed"
exit [expr {$failures > 0}]
