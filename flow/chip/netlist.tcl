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

# Find the cells on a pad's data and enable paths, back to their registers
# A cell is on the path if its output feeds the path alone. The search
# stops at registers, pads and blocks, and returns the cells and the
# registers.
proc ::pad_path_cells {pad} {
    set cells {}
    set registers {}
    set nets [list [[$pad findITerm c2p] getNet] [[$pad findITerm c2p_en] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [::driver_of $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {$inst in $cells || $inst in $registers} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} continue
        if {[llength [lmap pin {CLK GATE GATE_N} { if {[$master findMTerm $pin] eq "NULL"} continue; set pin }]]} {
            lappend registers $inst
            continue
        }
        if {[llength [$net getITerms]] != 2} continue
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend nets [$iterm getNet]
            }
        }
    }
    list $cells $registers
}
