# Bad block layout for the floorplan check

# Read the good layout named by DEF and LEFS
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Move a chain pin to the north edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm lsb_carry_in] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]

# Cut the chain after the first flop of scan_in[0]
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd ne "NULL" && [$scd getNet] ne "NULL"} {
        $scd disconnect
        break
    }
}
write_def $::env(BAD_DEF)
