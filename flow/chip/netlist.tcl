# Netlist helpers of the chip's hooks

# Find the pin that drives a net
proc ::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Remove buffers and inverters whose output drives nothing, until none is
# left, and return the nets that fed them
proc ::remove_idle_repeaters {block} {
    set fed {}
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
            set net [$output getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                dict set fed [$input getName] $input
            }
            puts "netlist: removing [$inst getName], which drives nothing"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
        }
    }
    foreach name [dict keys $fed] {
        if {[$block findNet $name] eq "NULL"} {
            dict unset fed $name
        }
    }
    return $fed
}
