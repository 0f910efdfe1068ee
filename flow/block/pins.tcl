# Block pins

# The channel edge is the south edge in R0. Every interface faces the
# channel there, grouped from west to east. The chain pins sit on the west
# (lsb_) and east (msb_) edges next to the channel corner, each at the same
# height as its partner on the neighbour, so abutted blocks meet straight.

proc block_ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

proc chain_partner {name} {
    set partner [string map {lsb_ msb_ msb_ lsb_} $name]
    if {[string match *_in $partner]} {
        return [string range $partner 0 end-3]_out
    }
    return [string range $partner 0 end-4]_in
}

set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $microns}]
set die_height [expr {double([$die yMax]) / $microns}]

# Interfaces on the south edge, west to east
set south_groups {
    {cfg_run cfg_valid cfg_write cfg_last cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*}
    {chn_in*}
    {chn_out*}
    {clk rst_n scan_en scan_in* scan_out*}
    {xfr_dn_*}
    {xfr_up_*}
}
set groups {}
set pin_count 0
foreach patterns $south_groups {
    set group {}
    foreach pattern $patterns {
        lappend group {*}[block_ports $pattern]
    }
    lappend groups $group
    incr pin_count [llength $group]
}

# Spread the groups over the edge with a gap of four slots between them
set track 0.48
set corner 24.0
set slots [expr {$pin_count + 4 * ([llength $groups] - 1)}]
set step [expr {($die_width - 2 * $corner) / ($slots - 1)}]
set slot 0
foreach group $groups {
    foreach name $group {
        set x [expr {round(($corner + $slot * $step) / $track) * $track}]
        place_pin -pin_name $name -layer Metal2 -location [list $x 0.4] -pin_size {0.2 0.8}
        incr slot
    }
    incr slot 4
}
puts "pins: $pin_count on the south edge, [format %.2f $step] um apart"

# Chain pins, paired across the west and east edges
set y 10.08
foreach name [block_ports lsb_*] {
    place_pin -pin_name $name -layer Metal3 -location [list 0.4 $y] -pin_size {0.8 0.2}
    place_pin -pin_name [chain_partner $name] -layer Metal3 -location [list [expr {$die_width - 0.4}] $y] -pin_size {0.8 0.2}
    set y [expr {$y + 1.68}]
}

# Stop on any port that no group took
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "pins: [$bterm getName] has no place"
    }
}
