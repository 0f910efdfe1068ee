# Signal ports on Metal5

# The bond pads carry their pins on every layer from Metal2 to TopMetal2,
# and the port shapes go on the top one. Signal nets must stay at or below
# Metal5, ports included, so each signal port's shape moves to Metal5 over
# the same bond pad.
set port_block [ord::get_db_block]
set port_layer [[[ord::get_db] getTech] findLayer Metal5]
set moved 0
foreach bterm [$port_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![llength $boxes]} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin $port_layer {*}$box
        }
        $bpin setPlacementStatus $status
        incr moved
    }
}
puts "bond_pins: $moved port shapes moved to Metal5"
