# Clock tree insertion delay and skew across both levels

source [file join [file dirname [file normalize [info script]]] levels.tcl]

set report_folder $::check_out/clock_tree
set ::check_corners [setting CHECK_CORNERS "slow fast"]

# Read the budget, or a file that replaces some of its limits
# Each line of the file holds a limit's name and its value in ns.
set budget [dict create skew_ns 0.15 unshared_ns 1.0 pad_register_ns 3.56]
set budget_file [setting CHECK_CLOCK_BUDGET]
if {$budget_file ne ""} {
    if {![file readable $budget_file]} {
        check_fail "missing budget file $budget_file"
    }
    set budget_handle [open $budget_file]
    foreach line [split [read $budget_handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        if {![string is list $line] || [llength $line] != 2 || ![dict exists $budget [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
            check_fail "unparsed budget line '$line' in $budget_file"
        }
        dict set budget {*}$line
    }
    close $budget_handle
}
puts "budget: $budget"

# Run every mode at every corner, one session each, and join the tables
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

    set report [open $::check_out/clock_tree.txt w]
    foreach scene $scenes {
        set table $report_folder/[dict get $scene CHECK_SCENE_MODE]_[dict get $scene CHECK_SCENE_CORNER].txt
        if {[file readable $table]} {
            set handle [open $table]
            puts $report [read -nonewline $handle]
            close $handle
        } else {
            puts $report "=== [dict values $scene]: not measured"
        }
        puts $report ""
    }
    close $report
    puts "wrote $::check_out/clock_tree.txt"
    if {[llength $failed]} {
        puts "FAIL: clock tree over its budget or not measured in $failed"
        exit 1
    }
    puts "PASS: clock tree within its budget in every mode at every corner"
    exit 0
}

set mode [setting CHECK_SCENE_MODE]
set corner [setting CHECK_SCENE_CORNER]
read_levels $corner
read_mode $mode

# Measure the tree's own delay
# The budget adds the derates per side, so the arrivals are read without
# them.
unset_timing_derate

# Return the arrival in ns of each clock's rising source edge at a pin
# A pin behind an inverting stage sees that edge as a fall, so both
# transitions are searched and the clock edge is read from the path's tag.
proc rise_insertion {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {![regexp {^\d+ \S+ [\^v](?:max|min)(.*)$} $tag -> rest]} {
                    check_fail "unparsed path tag '$tag' at [get_full_name $pin]"
                }
                if {![regexp {^ (\S+) ([\^v]) \(clock (?:prop|ideal)\)} $rest -> clock edge] || $edge ne "^"} {
                    continue
                }
                set arrival [expr {[$path arrival] * 1e9}]
                if {![dict exists $found $clock] || $arrival > [dict get $found $clock]} {
                    dict set found $clock $arrival
                }
            }
            $paths finish
        }
    }
    return $found
}

# Name the group of a clock pin
# GPIO pads 0 to 11 stand on the west side, 12 to 23 on the east and 24 to
# 31 on the north, four pads to a gate group (the integration notes'
# pinout).
set ::block_names {}
foreach instance $::block_instances {
    lappend ::block_names [get_full_name $instance]
}
proc pad_side {pad} {
    if {$pad < 12} {
        return west
    } elseif {$pad < 24} {
        return east
    }
    return north
}
proc sink_group {name ref} {
    if {[string match RM_IHPSG13_* $ref]} {
        return banks
    }
    set index 0
    foreach block $::block_names {
        if {[string first $block/ $name] == 0} {
            return "block $index"
        }
        incr index
    }
    if {[string match u_clock_reset.g_block*.request_history* $name]} {
        return "root enables"
    }
    if {[regexp {^u_gpio\.g_(?:group|input)\[(\d+)\]} $name -> group]} {
        return "gpio [pad_side [expr {$group * 4}]]"
    }
    if {[regexp {^u_gpio\.g_sync\[(\d+)\]} $name -> pad]} {
        return "gpio [pad_side $pad]"
    }
    if {[regexp {^u_spi\.miso\$} $name]} {
        return miso
    }
    if {[string match u_spi.* $name]} {
        return spi
    }
    if {[string match u_tap.* $name] || [string match u_boundary_scan.* $name]} {
        return tap
    }
    return chip
}

# Collect the register clock pins and the banks' clock pins
set ::sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set ref [get_property [$pin instance] ref_name]
    if {[string match *lgcp* $ref]} {
        continue
    }
    dict set ::sinks [get_full_name $pin] [list $pin [sink_group [get_full_name $pin] $ref]]
}
set bank_count 0
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set pin [$macro find_pin A_CLK]
    if {$pin eq "NULL" || $pin eq ""} {
        check_fail "no A_CLK pin on [get_full_name $macro]"
    }
    dict set ::sinks [get_full_name $pin] [list $pin banks]
    incr bank_count
}
puts "$mode/$corner: [dict size $::sinks] clock pins of registers and macros, $bank_count of them banks"
if {[dict size $::sinks] == 0 || $bank_count == 0} {
    check_fail "$mode/$corner: no clock pins found"
}

# Trace each clock's tree from its source pins
# A level is a cell that the clock passes, the pad cell not counted. The
# trace keeps every clock pin's level, the pin that drives it in the tree
# and the first clock gate above it.
set ::levels {}
set ::first_gates {}
set ::parents {}
set ::tree_pins {}
set ::tree_cells {}
proc trace_tree {clock} {
    set clock_name [get_name $clock]
    set queue {}
    set seen {}
    foreach source [get_property $clock sources] {
        foreach vertex [$source vertices] {
            lappend queue [list $vertex 0 ""]
            dict set seen $vertex 1
        }
        dict set ::tree_pins $clock_name [get_full_name $source] $source
    }
    while {[llength $queue]} {
        set next {}
        foreach item $queue {
            lassign $item vertex level gate
            set from_pin [$vertex pin]
            set from_name [get_full_name $from_pin]
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                if {($role ne "wire" && $role ne "combinational") || [$edge is_disabled_constant]} {
                    continue
                }
                set to [$edge to]
                if {[dict exists $seen $to]} {
                    continue
                }
                set pin [$to pin]
                set carried 0
                foreach pin_clock [get_property $pin clocks] {
                    if {[get_name $pin_clock] eq $clock_name} {
                        set carried 1
                    }
                }
                if {!$carried} {
                    continue
                }
                dict set seen $to 1
                set name [get_full_name $pin]
                set to_level $level
                set to_gate $gate
                if {$role eq "combinational"} {
                    set instance [$pin instance]
                    set ref [get_property $instance ref_name]
                    if {![string match sg13g2_IOPad* $ref]} {
                        incr to_level
                        dict set ::tree_cells $clock_name [get_full_name $instance] $instance
                    }
                    if {$gate eq "" && [string match *lgcp* $ref]} {
                        set to_gate $from_pin
                    }
                }
                dict set ::parents $clock_name $name $from_name
                dict set ::tree_pins $clock_name $name $pin
                if {[dict exists $::sinks $name]} {
                    dict set ::levels $clock_name $name $to_level
                    dict set ::first_gates $clock_name $name $to_gate
                }
                lappend next [list $to $to_level $to_gate]
            }
            $edges finish
        }
        set queue $next
    }
}
foreach clock [all_clocks] {
    trace_tree $clock
    set clock_name [get_name $clock]
    set cells [expr {[dict exists $::tree_cells $clock_name] ? [dict size [dict get $::tree_cells $clock_name]] : 0}]
    set reached [expr {[dict exists $::levels $clock_name] ? [dict size [dict get $::levels $clock_name]] : 0}]
    puts "$mode/$corner: clock $clock_name reaches $reached clock pins through $cells cells"
}

# Return a clock's insertion delay at a pin of its tree, read once
set ::tree_delays {}
proc tree_delay {clock_name name} {
    if {![dict exists $::tree_delays $clock_name $name]} {
        set arrivals [rise_insertion [dict get $::tree_pins $clock_name $name]]
        if {![dict exists $arrivals $clock_name]} {
            check_fail "no arrival of $clock_name at its tree pin $name"
        }
        dict set ::tree_delays $clock_name $name [dict get $arrivals $clock_name]
    }
    return [dict get $::tree_delays $clock_name $name]
}

# Read the insertion delay at every clock pin and at the first gate above it
set records {}
set unclocked {}
set count 0
dict for {name entry} $::sinks {
    lassign $entry pin group
    set arrivals [rise_insertion $pin]
    if {![dict size $arrivals]} {
        lappend unclocked $name
    }
    dict for {clock_name delay} $arrivals {
        if {![dict exists $::levels $clock_name $name]} {
            check_fail "$mode/$corner: the trace of $clock_name missed $name"
        }
        dict set ::tree_delays $clock_name $name $delay
        set gate [dict get $::first_gates $clock_name $name]
        set above [expr {$gate eq "" ? $delay : [tree_delay $clock_name [get_full_name $gate]]}]
        lappend records [list $clock_name $group $name $delay [dict get $::levels $clock_name $name] $above]
    }
    incr count
    if {$count % 2500 == 0} {
        puts "$mode/$corner: read $count of [dict size $::sinks] clock pins"
    }
}
if {![llength $records]} {
    check_fail "$mode/$corner: no clock arrival at any clock pin"
}
puts "$mode/$corner: [llength $records] clock arrivals, [llength $unclocked] clock pins without a clock"
foreach name [lrange $unclocked 0 9] {
    puts "without a clock: $name"
}

# Keep every pin's figures beside the table
set handle [open $report_folder/${mode}_$corner.pins w]
foreach record $records {
    puts $handle [join $record "\t"]
}
close $handle

# Find the deepest tree pin that a set of clock pins share
# Below it the clock paths part, and only that part of each path takes
# the derates once common path pessimism is removed.
proc branch_point {clock_name names} {
    set chain {}
    set name [lindex $names 0]
    while {1} {
        set chain [linsert $chain 0 $name]
        if {![dict exists $::parents $clock_name $name]} break
        set name [dict get $::parents $clock_name $name]
    }
    set position {}
    set index 0
    foreach name $chain {
        dict set position $name $index
        incr index
    }
    set deepest [expr {[llength $chain] - 1}]
    foreach name [lrange $names 1 end] {
        while {![dict exists $position $name]} {
            if {![dict exists $::parents $clock_name $name]} {
                check_fail "$clock_name: no common tree pin above $name"
            }
            set name [dict get $::parents $clock_name $name]
        }
        set deepest [expr {min($deepest, [dict get $position $name])}]
    }
    return [lindex $chain $deepest]
}

# Gather the figures of each group and of the whole clock
proc group_figures {clock_name members} {
    set delays [lmap member $members {lindex $member 3}]
    set levels [lmap member $members {lindex $member 4}]
    set above [lmap member $members {lindex $member 5}]
    set minimum [tcl::mathfunc::min {*}$delays]
    set maximum [tcl::mathfunc::max {*}$delays]
    set branch [branch_point $clock_name [lmap member $members {lindex $member 2}]]
    set branch_delay [tree_delay $clock_name $branch]
    return [dict create pins [llength $members] min $minimum max $maximum \
        mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] \
        skew [expr {$maximum - $minimum}] \
        levels "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]" \
        gates [expr {[tcl::mathop::+ {*}$above] / [llength $above]}] \
        branch $branch_delay unshared [expr {$maximum - $branch_delay}]]
}
set ::early_groups {banks {root enables} miso}
set group_order {chip {block 0} {block 1} {block 2} {block 3} {block 4} {gpio west} {gpio east} {gpio north} spi tap {root enables} banks miso}
set members {}
foreach record $records {
    dict lappend members [lrange $record 0 1] $record
}
set rows {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach group $group_order {
        if {[dict exists $members [list $clock_name $group]]} {
            lappend rows [list $group $clock_name [group_figures $clock_name [dict get $members [list $clock_name $group]]]]
        }
    }
    set all {}
    set on_time {}
    foreach record $records {
        if {[lindex $record 0] eq $clock_name} {
            lappend all $record
            if {[lindex $record 1] ni $::early_groups} {
                lappend on_time $record
            }
        }
    }
    if {![llength $all]} {
        continue
    }
    lappend rows [list all $clock_name [group_figures $clock_name $all]]
    if {[llength $on_time] && [llength $on_time] < [llength $all]} {
        lappend rows [list "all but early" $clock_name [group_figures $clock_name $on_time]]
    }
}

# Write the table of groups
set table $report_folder/${mode}_$corner.txt
set handle [open $table w]
puts $handle "=== $mode $corner: insertion delay from the clock's port, rising edge, without derates (ns)"
set columns "%-14s %-5s %6s %6s %6s %6s %6s %7s %6s %6s %8s"
puts $handle "gates: mean arrival at the first clock gate above each pin, or at the pin where none is"
puts $handle "branch: arrival where the group's clock paths part, unshared: latest pin less branch"
puts $handle [format $columns group clock pins min max mean skew levels gates branch unshared]
foreach row $rows {
    lassign $row group clock_name figures
    set values [list $group $clock_name [dict get $figures pins]]
    foreach key {min max mean skew} {
        lappend values [format %.3f [dict get $figures $key]]
    }
    lappend values [dict get $figures levels]
    foreach key {gates branch unshared} {
        lappend values [format %.3f [dict get $figures $key]]
    }
    puts $handle [format $columns {*}$values]
}

# Count the cells of each tree, at the chip and in the blocks
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $::levels $clock_name]} {
        continue
    }
    set counts {}
    foreach level {chip {all blocks}} {
        foreach kind {buffers inverters gates other} {
            dict set counts $level $kind 0
        }
    }
    if {[dict exists $::tree_cells $clock_name]} {
        dict for {name instance} [dict get $::tree_cells $clock_name] {
            set library_cell [$instance liberty_cell]
            if {[string match *lgcp* [get_property $instance ref_name]]} {
                set kind gates
            } elseif {[$library_cell is_buffer]} {
                set kind buffers
            } elseif {[$library_cell is_inverter]} {
                set kind inverters
            } else {
                set kind other
                puts "$mode/$corner: $clock_name passes [get_property $instance ref_name] $name"
            }
            set level chip
            foreach block $::block_names {
                if {[string first $block/ $name] == 0} {
                    set level "all blocks"
                }
            }
            dict set counts $level $kind [expr {[dict get $counts $level $kind] + 1}]
        }
    }
    set deepest [tcl::mathfunc::max {*}[dict values [dict get $::levels $clock_name]]]
    set line "tree of $clock_name: $deepest levels from the port to the deepest clock pin"
    foreach level {chip {all blocks}} {
        append line [format "; %s %d buffers, %d inverters, %d gates, %d other" $level \
            {*}[lmap kind {buffers inverters gates other} {dict get $counts $level $kind}]]
    }
    puts $handle $line
}

# Measure each bank's clock lead over its wrapper's registers
# The registers of u_engine.g_bank[N] stay on the normal branch, and the
# bank's clock is taken early on purpose (Bank input hold).
set bank_clocks {}
set bank_registers {}
foreach record $records {
    lassign $record clock_name group name delay
    if {$clock_name eq "clk" && [regexp {^u_engine\.g_bank\[(\d+)\]\.} $name -> bank]} {
        if {$group eq "banks"} {
            dict set bank_clocks $bank $delay
        } else {
            dict lappend bank_registers $bank $delay
        }
    }
}
foreach bank [lsort -integer [dict keys $bank_clocks]] {
    if {![dict exists $bank_registers $bank]} {
        check_fail "$mode/$corner: no registers of bank $bank on clk"
    }
    set registers [dict get $bank_registers $bank]
    set lead [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - [dict get $bank_clocks $bank]}]
    puts $handle [format "bank %s: clock %.3f, lead %.3f over the mean of its %d registers" \
        $bank [dict get $bank_clocks $bank] $lead [llength $registers]]
}

# Find the registers that sample a tester input in shift
# They are the ends of the paths from every signal input but scan_en and
# test_mode, as the shift repair finds them, and each needs hold padding
# of about the clock's insertion delay at it.
if {$mode eq "shift"} {
    set register_records {}
    foreach record $records {
        if {[lindex $record 0] eq "clk"} {
            dict set register_records [file dirname [lindex $record 2]] $record
        }
    }
    set tester_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {scan_en test_mode}} {
            lappend tester_inputs $port
        }
    }
    set pad_registers {}
    foreach end [sta::find_timing_paths -path_delay min -from $tester_inputs -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$end pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set instance [get_full_name [$pin instance]]
        if {[dict exists $register_records $instance]} {
            dict set pad_registers $instance [dict get $register_records $instance]
        }
    }
    if {![dict size $pad_registers]} {
        check_fail "$mode/$corner: no register samples a tester input"
    }
    set latest ""
    set pad_register_max -1.0
    set pad_register_min Inf
    set above_sum 0.0
    dict for {instance record} $pad_registers {
        set above_sum [expr {$above_sum + [lindex $record 5]}]
        set pad_register_min [expr {min($pad_register_min, [lindex $record 3])}]
        if {[lindex $record 3] > $pad_register_max} {
            set pad_register_max [lindex $record 3]
            set latest $instance
        }
    }
    puts $handle [format "registers that sample a pad: %d at %.3f to %.3f, latest %s, their first gates %.3f on average" \
        [dict size $pad_registers] $pad_register_min $pad_register_max $latest [expr {$above_sum / [dict size $pad_registers]}]]
    set by_group {}
    dict for {instance record} $pad_registers {
        dict incr by_group [lindex $record 1]
    }
    puts $handle "registers that sample a pad by group: [join [lmap {group count} $by_group {string cat "$group $count"}] {, }]"
}

# Hold the figures to the budget
# Skew and the unshared path come from the register budget of the fabric
# clock in function, and the delay at the pad registers from hold in shift.
set checks {}
if {$mode eq "func"} {
    foreach row $rows {
        lassign $row group clock_name figures
        if {$clock_name ne "clk" || $group in $::early_groups || [string match all* $group]} {
            continue
        }
        lappend checks [list "skew of $group" [dict get $budget skew_ns] [dict get $figures skew]]
        lappend checks [list "unshared path of $group" [dict get $budget unshared_ns] [dict get $figures unshared]]
    }
}
if {$mode eq "shift"} {
    lappend checks [list "clock at the pad registers" [dict get $budget pad_register_ns] $pad_register_max]
}
if {![llength $checks]} {
    check_fail "$mode/$corner: no figure of clk to hold to the budget"
}
puts $handle [format "%-34s %6s %9s" budget limit measured]
set over 0
foreach check $checks {
    lassign $check figure limit measured
    set verdict ""
    if {$measured > $limit} {
        set verdict over
        incr over
        puts [format "FAIL: %s/%s: %s %.3f ns over its %.3f ns" $mode $corner $figure $measured $limit]
    }
    puts $handle [format "%-34s %6.3f %9.3f %s" $figure $limit $measured $verdict]
}
close $handle
puts "wrote $table"
if {$over} {
    check_fail "$mode/$corner: $over of [llength $checks] clock tree figures over their budget"
}
puts "PASS: $mode/$corner: [llength $checks] clock tree figures within their budget"
