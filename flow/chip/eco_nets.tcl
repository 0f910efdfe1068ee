# ECO and timing report helpers

# Note each instance's master and place
proc eco_snapshot {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# Find the signal and clock nets on instances that are new, resized or moved
# since the snapshot
proc eco_touched_nets {block places} {
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

# Clear the wires of the touched nets, route them again, protect them
# against antennas, and fill the rows again
proc eco_route_again {touched} {
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 1
    if {[repair_antennas]} {
        detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -droute_end_iter 64 -verbose 1
    }
    check_antennas
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}
