# Scan chain stitching

# Two chains are stitched by location after global placement. The scan
# flops are split into four vertical strips of equal count. Chain 0 climbs
# the strip west of the middle and comes down the far west one, and chain 1
# does the same on the east side, so both start next to the scan pins in
# the middle of the south edge. Within a strip the flops go band by band,
# two rows to a band, turning at each band's end.

set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
set band [expr {round(7.56 * $microns)}]
set buffer_master [$db findMaster sg13g2_buf_2]

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Remove the tie cell, and any buffers after it, that hold a scan output low
proc free_tied_net {net} {
    set driver [driver_of $net]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
            error "scan_stitch: [$net getName] is driven by [$inst getName] ($master), not by a tie cell"
        }
        set next NULL
        if {[string match sg13g2_buf_* $master]} {
            set next [driver_of [[$inst findITerm A] getNet]]
        }
        $driver disconnect
        if {[llength [lsearch -all -not -inline [lmap iterm [$inst getITerms] {$iterm getNet}] NULL]] <= 1} {
            odb::dbInst_destroy $inst
        }
        set driver $next
    }
}

# Put a buffer next to a port, from net input to net output
proc port_buffer {name port input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set box [$port getBBox]
    $inst setLocation [$box xMin] [expr {[[$block getCoreArea] yMin] + 3780}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a strip's flops along bands, upward or downward
proc strip_order {flops band upward} {
    set keyed {}
    foreach inst $flops {
        lassign [center_of $inst] x y
        set row [expr {$y / $band}]
        set across [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $across $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Collect the scan flops from west to east
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [center_of $inst] 0] $inst]
    }
}
set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
set count [llength $flops]
if {$count < 8} {
    error "scan_stitch: only $count scan flops"
}
set strips {}
for {set strip 0} {$strip < 4} {incr strip} {
    lappend strips [lrange $flops [expr {$strip * $count / 4}] [expr {($strip + 1) * $count / 4 - 1}]]
}
set chains [list \
    [concat [strip_order [lindex $strips 1] $band 1] [strip_order [lindex $strips 0] $band 0]] \
    [concat [strip_order [lindex $strips 2] $band 1] [strip_order [lindex $strips 3] $band 0]]]

# Stitch each chain from its scan_in to its scan_out
foreach chain $chains index {0 1} {
    # Keep the chain from ending on a synchronizer's first stage
    if {[string match *first_stage* [[lindex $chain end] getName]]} {
        set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set head [odb::dbNet_create $block scan_chain_head_$index]
    port_buffer scan_in_buffer_$index $scan_in [$scan_in getNet] $head

    set previous $head
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q]]
    }

    free_tied_net [$scan_out getNet]
    port_buffer scan_out_buffer_$index $scan_out $previous [$scan_out getNet]
    puts "scan_stitch: chain $index holds [llength $chain] flops"
}
