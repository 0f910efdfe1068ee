# Flat timing across the chip and its blocks

source [file join [file dirname [file normalize [info script]]] levels.tcl]

set report_folder $::check_out/flat_timing

# Run every mode at every corner, one session each, and join the reports
if {[setting CHECK_SCENE_MODE] eq ""} {
    file delete -force $report_folder
    file mkdir $report_folder
    set scenes {}
    foreach mode $::check_modes {
        foreach corner $::check_corners {
            lappend scenes [dict create CHECK_SCENE_MODE $mode CHECK_SCENE_CORNER $corner]
        }
    }
    set failed [run_scenes [info script] $scenes]

    # Read the chip's own slack figures, where its sign-off has run
    set own_figures {}
    set own_report [setting CHECK_OWN_REPORT build/signoff/$::check_top/report.json]
    if {[file readable $own_report]} {
        package require json
        set handle [open $own_report]
        set own_figures [dict get [json::json2dict [read $handle]] figures]
        close $handle
    } else {
        puts "note: no sign-off report $own_report to compare with"
    }

    # Write the summary table ahead of the paths
    set report [open $::check_out/flat_timing.txt w]
    puts $report [format "%-8s %-6s %12s %12s %12s %12s" mode corner setup_ns hold_ns own_setup_ns own_hold_ns]
    foreach scene $scenes {
        set mode [dict get $scene CHECK_SCENE_MODE]
        set corner [dict get $scene CHECK_SCENE_CORNER]
        set summary $report_folder/${mode}_$corner.summary
        set row [list - -]
        if {[file readable $summary]} {
            set handle [open $summary]
            set row [read -nonewline $handle]
            close $handle
        }
        foreach kind {setup hold} {
            set own -
            foreach key [dict keys $own_figures ${kind}_slack_${mode}_${corner}*_ns] {
                set own [format %.3f [dict get $own_figures $key]]
            }
            lappend row $own
        }
        puts $report [format "%-8s %-6s %12s %12s %12s %12s" $mode $corner {*}$row]
    }
    foreach scene $scenes {
        set paths $report_folder/[dict get $scene CHECK_SCENE_MODE]_[dict get $scene CHECK_SCENE_CORNER].txt
        if {[file readable $paths]} {
            set handle [open $paths]
            puts $report "\n[read -nonewline $handle]"
            close $handle
        }
    }
    close $report
    puts "wrote $::check_out/flat_timing.txt"
    if {[llength $failed]} {
        puts "FAIL: flat timing negative or not measured in $failed"
        exit 1
    }
    puts "PASS: flat setup and hold slack not negative in every mode at every corner"
    exit 0
}

set mode [setting CHECK_SCENE_MODE]
set corner [setting CHECK_SCENE_CORNER]
read_levels $corner
read_mode $mode

# Report the worst setup and hold paths of this scene
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set paths $report_folder/${mode}_$corner.txt
set handle [open $paths w]
puts $handle "=== $mode $corner"
close $handle
foreach kind {max min} {
    report_checks -path_delay $kind -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $paths
}
report_tns -digits 3 >> $paths

# Refuse a scene in which nothing is timed
set limit 1e29
if {abs($setup) > $limit || abs($hold) > $limit} {
    check_fail "$mode/$corner: no constrained path"
}
set setup_ns [format %.3f [expr {$setup * 1e9}]]
set hold_ns [format %.3f [expr {$hold * 1e9}]]
set handle [open $report_folder/${mode}_$corner.summary w]
puts $handle "$setup_ns $hold_ns"
close $handle
puts "$mode/$corner: worst setup slack $setup_ns ns, worst hold slack $hold_ns ns"
if {$setup < 0 || $hold < 0} {
    check_fail "$mode/$corner: negative slack"
}
puts "PASS: $mode/$corner: setup and hold met"
