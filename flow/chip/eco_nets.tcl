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

# Read the routed parasitics at every corner, the port nets aside
# The flow's extraction gives each port net the metal inside its pad
# (1.6 pF), which sign-off leaves out. Driven by the board's or the
# tester's buffer, that put 2.1 ns instead of 0.3 on the clk pin at the
# slow corner, so hold padding, setup repair and reports on pin budgets
# went astray.
proc read_spef_without_ports {source target} {
    set spef_in [open $source]
    set spef_out [open $target w]
    set lines {}
    set port_nets 0
    while {[gets $spef_in line] >= 0} {
        if {[string match {[*]D_NET *} $line]} {
            set lines [list $line]
        } elseif {[llength $lines]} {
            lappend lines $line
            if {$line eq "*END"} {
                if {[lsearch -glob $lines {[*]P *}] < 0} {
                    puts $spef_out [join $lines \n]
                } else {
                    incr port_nets
                }
                set lines {}
            }
        } else {
            puts $spef_out $line
        }
    }
    close $spef_in
    close $spef_out
    puts "spef: $port_nets port nets left without parasitics"
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $target
    }
}
