# Antenna diodes at the blocks' edges

# The block's abstract states no antenna areas, so a long top-level wire
# into a block input, or from a block output into a gate, can break the
# antenna rule in the merged layout while the router's check passes. Put a
# diode beside each block input and beside each gate that a block drives.
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set step [expr {round(12.0 * $dbu)}]

# Place a diode on a net, just outside the pin's edge of the block
proc add_diode {net x y name} {
    upvar chip_block chip_block diode_master diode_master
    set diode [odb::dbInst_create $chip_block $diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set count 0
foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] getName] ne "udb_block"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        # Step out of the block across the edge that the pin sits on
        if {$y - [$box yMin] < $step} {
            set y [expr {[$box yMin] - $step}]
        } elseif {[$box yMax] - $y < $step} {
            set y [expr {[$box yMax] + $step}]
        } elseif {$x - [$box xMin] < $step} {
            set x [expr {[$box xMin] - $step}]
        } else {
            set x [expr {[$box xMax] + $step}]
        }

        if {[$iterm isInputSignal]} {
            add_diode $net $x $y block_diode_$count
            incr count
            continue
        }

        # Protect every gate that a block output drives, beside the gate
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            if {[[$load_inst getMaster] getName] eq "udb_block"} continue
            set load_box [$load_inst getBBox]
            add_diode $net [$load_box xMin] [$load_box yMin] block_diode_$count
            incr count
        }
    }
}
puts "antenna_cells: $count diodes at the blocks' pins"

global_connect
detailed_placement
check_placement -verbose
