# Standard-cell power of the three workloads

source [file join [file dirname [file normalize [info script]]] levels.tcl]

set workloads {workload two_blocks idle}
set groups {blocks engine channel gpio rest}
set activity [file normalize [setting CHECK_ACTIVITY $::check_out/power]]
set tables [file normalize [setting CHECK_POWER_TABLES $activity]]
set idle_limit 15.0
set two_block_limit 45.0
set fixed_limit 7.0
set gated_target 90.0

# Run each workload in a session of its own, then compare them
if {[setting CHECK_SCENE_WORKLOAD] eq ""} {
    set scenes {}
    foreach workload $workloads {
        file delete -force $tables/$workload.power $tables/$workload.instances.tsv
        lappend scenes [dict create CHECK_SCENE_WORKLOAD $workload]
    }
    set failed [run_scenes [info script] $scenes]
    if {[llength $failed]} {
        check_fail "power not measured for $failed"
    }
    foreach workload $workloads {
        set handle [open $tables/$workload.power]
        set power($workload) [read $handle]
        close $handle
    }

    # Tabulate each group's power in mW
    set report [open $::check_out/power_workloads.txt w]
    set header [format "%-10s %12s %12s %12s" group {*}$workloads]
    puts $header
    puts $report $header
    foreach group [concat $groups total] {
        set row [format "%-10s" $group]
        foreach workload $workloads {
            append row [format " %12.3f" [expr {[dict get $power($workload) $group] * 1e3}]]
        }
        puts $row
        puts $report $row
    }

    # Compare the partial loads with full load
    set full [dict get $power(workload) total]
    if {$full <= 0.0} {
        check_fail "no full-load power measured"
    }
    set idle_share [expr {100.0 * [dict get $power(idle) total] / $full}]
    set two_block_share [expr {100.0 * [dict get $power(two_blocks) total] / $full}]
    set fixed 0.0
    foreach group {engine channel rest} {
        set fixed [expr {$fixed + [dict get $power(idle) $group]}]
    }
    set fixed_share [expr {100.0 * $fixed / $full}]
    set gated_share [dict get $power(workload) gated_pct]
    set results [list \
        "idle over full load" $idle_share <= $idle_limit \
        "two blocks over full load" $two_block_share <= $two_block_limit \
        "fixed power over full load" $fixed_share <= $fixed_limit \
        "flops behind clock gates" $gated_share >= $gated_target]
    set misses {}
    foreach {name value relation target} $results {
        set line [format "%-28s %6.1f%% (target %s %.0f%%)" $name $value $relation $target]
        puts $line
        puts $report $line
        if {![expr "$value $relation $target"]} {
            lappend misses $name
        }
    }
    close $report
    puts "wrote $::check_out/power_workloads.txt"
    if {[llength $misses]} {
        check_fail "missed: [join $misses {, }]"
    }
    puts "PASS: every power target met"
    exit 0
}

set workload [setting CHECK_SCENE_WORKLOAD]
read_levels typ
read_mode func

# Annotate the workload's activity
set saif $activity/$workload.saif
if {![file readable $saif]} {
    check_fail "missing activity $saif"
}
set scope [setting CHECK_ACTIVITY_SCOPE power_top/bench/dut]
puts "reading $saif under $scope"
read_saif -scope $scope $saif
with_output_to_variable text {report_activity_annotation}
puts -nonewline $text
set pin_count 0
set unannotated_count 0
foreach {line source count} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $text] {
    incr pin_count $count
    if {$source eq "unannotated"} {
        set unannotated_count $count
    }
}
set annotated_count [expr {$pin_count - $unannotated_count}]
if {$annotated_count == 0} {
    check_fail "$workload: no pin annotated from $saif"
}
set annotated_pct [expr {100.0 * $annotated_count / $pin_count}]
puts [format "%s: %.1f%% of %d pins annotated" $workload $annotated_pct $pin_count]
if {$annotated_pct < 90.0} {
    check_fail "$workload: under 90% of the pins annotated"
}

# Name the group of each cell
# Blocks count by instance. Chip cells that kept their RTL path count by
# its first part. The rest (gates, buffers and tree cells that synthesis and
# layout named afresh) take the group of the cells that drive them, and
# failing that of the cells that they drive. Decoders and muxes so go with
# the registers they read, and the clock tree above the gates goes to rest.
set block_names [lmap instance $::block_instances {get_full_name $instance}]
proc name_group {name} {
    foreach block $::block_names {
        if {[string first "$block/" $name] == 0} {
            return blocks
        }
    }
    foreach {group patterns} {engine {u_engine.*} channel {u_channel.*} gpio {u_gpio.* g_gpio_pad*} rest {*.*}} {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}

# Return the chip cells on the other side of an instance's pins
proc neighbours {instance direction} {
    set found {}
    foreach pin [get_pins -of_objects $instance -filter "direction == $direction"] {
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_property $other is_hierarchical] || [get_property $other direction] eq $direction} {
                    continue
                }
                lappend found [get_full_name [$other instance]]
            }
        }
    }
    return $found
}

# Give each open name the group of the first named neighbour, until none changes
proc spread_groups {neighbours_name} {
    upvar $neighbours_name neighbours
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name others} $neighbours {
            if {[dict exists $::group_of $name]} {
                dict unset neighbours $name
                continue
            }
            foreach other $others {
                if {[dict exists $::group_of $other]} {
                    dict set ::group_of $name [dict get $::group_of $other]
                    dict unset neighbours $name
                    set changed 1
                    break
                }
            }
        }
    }
}

# Write the power of every leaf instance, macros and pads included
set scene [sta::cmd_scene]
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0"]
set table [open $tables/$workload.instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach instance $leaves {
    set figures [sta::instance_power $instance $scene]
    set total_of([get_full_name $instance]) [lindex $figures 3]
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] {*}$figures] \t]
}
close $table
puts "$workload: wrote the power of [llength $leaves] instances to $tables/$workload.instances.tsv"

set cells {}
set group_of [dict create]
set drivers_of [dict create]
set loads_of [dict create]
foreach instance $leaves {
    set cell [get_property $instance ref_name]
    if {[string match RM_IHPSG13_* $cell] || [string match sg13g2_IOPad* $cell]} {
        continue
    }
    set name [get_full_name $instance]
    lappend cells $instance
    set group [name_group $name]
    if {$group ne ""} {
        dict set group_of $name $group
        continue
    }
    dict set drivers_of $name [neighbours $instance input]
    dict set loads_of $name [neighbours $instance output]
}
spread_groups drivers_of
spread_groups loads_of
foreach name [dict keys $loads_of] {
    dict set group_of $name rest
}

# Add up each group's power
set power [dict create total 0.0]
foreach group $::groups {
    dict set power $group 0.0
}
foreach instance $cells {
    set total $total_of([get_full_name $instance])
    dict set power [dict get $group_of [get_full_name $instance]] [expr {[dict get $power [dict get $group_of [get_full_name $instance]]] + $total}]
    dict set power total [expr {[dict get $power total] + $total}]
}

# Find the flops whose clock passes a clock gate
# A clock net is gated when its driver is a clock gate, or when it is driven
# through buffers, inverters or muxes from a gated clock net. A net inside a
# block that its clock port drives continues on the chip's net outside.
proc net_gated {net} {
    set key [get_full_name $net]
    if {[info exists ::gated($key)]} {
        return $::gated($key)
    }
    set ::gated($key) 0
    set parent [file dirname $key]
    foreach pin [get_pins -of_objects $net] {
        set direction [get_property $pin direction]
        if {[get_property $pin is_hierarchical]} {
            if {$direction eq "input" && [file dirname [get_full_name $pin]] eq $parent} {
                set ::gated($key) [net_gated [get_nets -of_objects $pin]]
            }
            continue
        }
        if {$direction ne "output"} {
            continue
        }
        set instance [$pin instance]
        if {[string match sg13g2_*lgcp* [get_property $instance ref_name]]} {
            set ::gated($key) 1
            break
        }
        foreach input [get_pins -of_objects $instance -filter "direction == input"] {
            if {[sta::is_clock $input] && [net_gated [get_nets -of_objects $input]]} {
                set ::gated($key) 1
                break
            }
        }
    }
    return $::gated($key)
}
set flop_count 0
set gated_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        continue
    }
    incr flop_count
    incr gated_count [net_gated [get_nets -of_objects $pin]]
}
if {$flop_count == 0} {
    check_fail "$workload: no flop found"
}
dict set power gated_pct [expr {100.0 * $gated_count / $flop_count}]
dict set power gated_count $gated_count
dict set power flop_count $flop_count
dict set power annotated_pct $annotated_pct
dict set power pin_count $pin_count
puts [format "%s: %d of %d flops behind clock gates" $workload $gated_count $flop_count]

file mkdir $tables
set handle [open $tables/$workload.power w]
puts $handle $power
close $handle
puts [format "PASS: %s: standard-cell power %.3f mW" $workload [expr {[dict get $power total] * 1e3}]]
