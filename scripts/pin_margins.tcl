# Timing margins at the chip's pins

source [file join [file dirname [file normalize [info script]]] levels.tcl]

set mode [setting CHECK_SCENE_MODE func]
set corner [setting CHECK_SCENE_CORNER slow]
set through [expr {[setting CHECK_PIN_THROUGH 0] ? "through" : "to"}]
set out $::check_out/pin_margins_${mode}_${corner}_$through.txt
file mkdir $::check_out
read_levels $corner
read_mode $mode

# Report the worst late and early path through each signal pin
set report [open $out w]
puts $report "=== $mode $corner: worst path through each pin, both levels flat, bidirectional pins -$through"
puts $report [format "%-14s %-5s %9s  %s" pin path slack_ns endpoint]
set count 0
foreach object [get_ports *] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    # A search from a bidirectional pin crashes the timer, and so does a
    # second search of another kind at it, so such pins get the worst path
    # to them in one session and the worst path through them in another
    set sides [dict get [list input -from output -to tristate -to bidirect -$through] $direction]
    foreach delay {max min} {
        set paths {}
        foreach side $sides {
            lappend paths {*}[find_timing_paths $side $object -path_delay $delay -group_path_count 1]
        }
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack eq "" || abs($slack) > 1e6} continue
            puts $report [format "%-14s %-5s %9.3f  %s" $port [dict get {max late min early} $delay] $slack \
                [get_full_name [get_property $path endpoint]]]
            incr count
        }
    }
}
close $report
if {$count == 0} {
    check_fail "$mode/$corner: no timed path through a pin"
}
puts "wrote $out: $count paths"
