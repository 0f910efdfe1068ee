# Utilization of both levels over the chip core

source [file join [file dirname [file normalize [info script]]] levels.tcl]

set target 48.0
set tolerance 3.0
set results build/$::check_top/results/ihp-sg13g2
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set memory_views [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# Take the block's LEF from its views, or from the chip's abstract before them
set block_lef [lindex [glob -nocomplain build/$::check_block/views/$::check_block.lef build/chip_flow/abstract/$::check_block.lef] 0]
set kit_lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef $memory_views/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set lefs [setting CHECK_LEFS [concat $kit_lefs $block_lef]]
set chip_def [setting CHECK_CHIP_DEF $results/$::check_top/base/6_final.def]
set block_def [setting CHECK_BLOCK_DEF build/$::check_block/results/ihp-sg13g2/$::check_block/base/6_final.def]
foreach file [concat $lefs [list $chip_def $block_def]] {
    if {![file readable $file]} {
        check_fail "missing input $file"
    }
}

# Sum the area of an inserted design's cells, by kind
# Fill and decap cells (class CORE SPACER), pads, pad corners and bond pads
# (class COVER) count as none of the kinds.
proc cell_areas {design} {
    set units [expr {double([$design getDefUnits])}]
    set areas [dict create cells 0.0 memories 0.0 blocks 0.0 block_count 0 memory_count 0]
    foreach instance [$design getInsts] {
        set master [$instance getMaster]
        set type [$master getType]
        if {[$master isFiller] || [string match PAD* $type] || [string match ENDCAP* $type] || [string match COVER* $type]} {
            continue
        }
        set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
        if {[string match RM_IHPSG13_* [$master getName]]} {
            dict set areas memories [expr {[dict get $areas memories] + $area}]
            dict incr areas memory_count
        } elseif {[$master getName] eq $::check_block} {
            dict incr areas block_count
        } elseif {[$master isBlock]} {
            check_fail "unknown macro [$master getName] in [$design getName]"
        } else {
            dict set areas cells [expr {[dict get $areas cells] + $area}]
        }
    }
    return $areas
}

# Read the chip layout
foreach lef $lefs {
    read_lef $lef
}
puts "reading $chip_def"
read_def $chip_def
set chip [ord::get_db_block]
set core [$chip getCoreArea]
set units [expr {double([$chip getDefUnits])}]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
set chip_areas [cell_areas $chip]

# Read the block layout into a database of its own
puts "reading $block_def"
set block_database [odb::dbDatabase_create]
foreach lef $lefs {
    if {$lef ne $block_lef} {
        odb::read_lef $block_database $lef
    }
}
set block_layout [odb::read_def [$block_database getTech] $block_def]
if {$block_layout eq "NULL"} {
    check_fail "cannot read $block_def"
}
set block_areas [cell_areas [$block_layout getBlock]]

# Add up both levels
set copies [dict get $chip_areas block_count]
set chip_cells [dict get $chip_areas cells]
set block_cells [dict get $block_areas cells]
set memories [dict get $chip_areas memories]
if {$copies == 0 || $block_cells == 0.0 || $chip_cells == 0.0 || $memories == 0.0 || $core_area == 0.0} {
    check_fail "an empty level: $copies blocks, $block_cells um2 of block cells, $chip_cells um2 of chip cells, $memories um2 of memory"
}
set used [expr {$copies * $block_cells + $chip_cells + $memories}]
set utilization [expr {100.0 * $used / $core_area}]

puts [format "%-28s %14s" item um2]
puts [format "%-28s %14.0f" "block cells, one copy" $block_cells]
puts [format "%-28s %14.0f" "block cells, $copies copies" [expr {$copies * $block_cells}]]
puts [format "%-28s %14.0f" "chip cells" $chip_cells]
puts [format "%-28s %14.0f" "memory, [dict get $chip_areas memory_count] banks" $memories]
puts [format "%-28s %14.0f" "total" $used]
puts [format "%-28s %14.0f" "core ([format %.1f [expr {[$core dx] / $units}]] um square)" $core_area]
puts [format "utilization %.1f%%, target %.0f%% within %.0f points" $utilization $target $tolerance]

if {abs($utilization - $target) > $tolerance} {
    check_fail [format "utilization %.1f%% is not within %.0f points of %.0f%%" $utilization $tolerance $target]
}
puts [format "PASS: utilization %.1f%% of the chip core" $utilization]
