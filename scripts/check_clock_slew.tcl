# Clock network slew against the clock-path limit

source [file join [file dirname [file normalize [info script]]] levels.tcl]

# Run every mode at every corner, one session each
if {[setting CHECK_SCENE_MODE] eq ""} {
    set scenes {}
    foreach mode $::check_modes {
        foreach corner $::check_corners {
            lappend scenes [dict create CHECK_SCENE_MODE $mode CHECK_SCENE_CORNER $corner]
        }
    }
    set failed [run_scenes [info script] $scenes]
    if {[llength $failed]} {
        puts "FAIL: clock slew over its limit or not measured in $failed"
        exit 1
    }
    puts "PASS: clock slew within its limit in every mode at every corner"
    exit 0
}

set mode [setting CHECK_SCENE_MODE]
set corner [setting CHECK_SCENE_CORNER]

# Record the clock-path limits that the constraints set
# set_max_transition passes a limit on clock objects, with -clock_path or
# with neither path flag, to this command, in seconds.
set ::clock_path_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_recorded
proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        set name [get_name $clock]
        if {![dict exists $::clock_path_limits $name] || $slew < [dict get $::clock_path_limits $name]} {
            dict set ::clock_path_limits $name $slew
        }
    }
    ::sta::set_slew_limit_clk_recorded $clock $transition $path_type $min_max $slew
}

read_levels $corner
read_mode $mode

# Take the limits, or check that none is required
if {![dict size $::clock_path_limits]} {
    set limits_file [setting CHECK_LIMITS signoff/$::check_top.limits.toml]
    if {![file readable $limits_file]} {
        check_fail "missing limits file $limits_file"
    }
    set handle [open $limits_file]
    set required [regexp -line {^\s*max_slew_ns\s*=} [read $handle]]
    close $handle
    if {$required} {
        check_fail "$mode/$corner: $limits_file sets max_slew_ns, but the constraints set no clock-path slew limit"
    }
    puts "note: $mode/$corner: the constraints set no clock-path slew limit, and $limits_file requires none"
    puts "PASS: $mode/$corner: no clock-path slew limit to meet"
    exit 0
}
dict for {name limit} $::clock_path_limits {
    puts [format "limit of clock %s: %.3f ns" $name [expr {$limit * 1e9}]]
}

# Measure the slew at every pin of the clock network
set pin_count 0
set over {}
set worst_slew -1.0
set worst_pin ""
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0"] {
    foreach pin [get_pins -of_objects $instance] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set limit ""
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {[dict exists $::clock_path_limits $name]} {
                set clock_limit [expr {[dict get $::clock_path_limits $name] * 1e9}]
                if {$limit eq "" || $clock_limit < $limit} {
                    set limit $clock_limit
                }
            }
        }
        if {$limit eq ""} {
            continue
        }
        incr pin_count
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            lappend over [list $slew $limit [get_full_name $pin] [get_property $instance ref_name]]
        }
    }
}
if {$pin_count == 0} {
    check_fail "$mode/$corner: no pin of a limited clock found"
}
puts [format "%s/%s: %d clock pins, worst slew %.3f ns at %s" $mode $corner $pin_count $worst_slew $worst_pin]

# List the pins over their limit, worst first
set over [lsort -real -decreasing -index 0 $over]
foreach entry [lrange $over 0 49] {
    lassign $entry slew limit name cell
    puts [format "over: %.3f ns (limit %.3f) at %s (%s)" $slew $limit $name $cell]
}
if {[llength $over]} {
    check_fail "$mode/$corner: [llength $over] clock pins over their slew limit"
}
puts "PASS: $mode/$corner: every clock pin within its slew limit"
