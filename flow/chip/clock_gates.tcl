# Clock gates among their registers

set ::gate_block [ord::get_db_block]
set ::gate_dbu [$::gate_block getDbUnitsPerMicron]
source $::env(CHIP_FLOW)/netlist.tcl

# Largest span of the loads that one gate drives, in um
# With CHIP_CLOCK_GATES = copy a cluster wider than this is split in two
# across its longer side, and each part gets a copy of the gate at its
# middle. With move every gate keeps its loads.
set ::gate_span [expr {$::env(CHIP_CLOCK_GATES) eq "copy" ? 300.0 : Inf}]
set ::gate_copies_max 8

proc ::gate_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::gate_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::gate_dbu}]
}

# Split loads into clusters no wider than the span
proc ::gate_clusters {loads} {
    set xs [lmap iterm $loads { lindex [::gate_center $iterm] 0 }]
    set ys [lmap iterm $loads { lindex [::gate_center $iterm] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || ($width + $height) <= $::gate_span} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap iterm $loads { list $iterm [lindex [::gate_center $iterm] $axis] }]]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 0 }]
    set second [lmap item [lrange $sorted $half end] { lindex $item 0 }]
    concat [::gate_clusters $first] [::gate_clusters $second]
}

proc ::gate_middle {loads} {
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [::gate_center $iterm] load_x load_y
        set x [expr {$x + $load_x / [llength $loads]}]
        set y [expr {$y + $load_y / [llength $loads]}]
    }
    list $x $y
}

proc ::gate_place {inst point} {
    lassign $point x y
    $inst setLocation [expr {round($x * $::gate_dbu)}] [expr {round($y * $::gate_dbu)}]
    $inst setPlacementStatus PLACED
}

# Find the clk gates, deepest first
# A gate's loads are the clock pins on its output net. Gates below gates
# are handled first, so that the gate above sees their new places.
set port_net [[$::gate_block findBTerm clk] getNet]
set core_net NULL
foreach iterm [$port_net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $port_net} {
            set core_net [$output getNet]
        }
    }
}
set levels {}
set nets [list $core_net]
while {[llength $nets]} {
    set next {}
    set level {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match *slgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend level $inst
                lappend next [[$inst findITerm GCLK] getNet]
            }
        }
    }
    if {[llength $level]} {
        set levels [linsert $levels 0 $level]
    }
    set nets $next
}

# Move each gate to the middle of its loads, or copy it for each cluster
# The copies share the gate's enable, test enable and clock, so the
# registers see the same gated clock.
set moved 0
set copied 0
foreach level $levels {
    foreach inst $level {
        set name [$inst getName]
        if {[string match u_clock_reset.g_block* [string map {\\ {}} $name]] || [string match *u_bank_gate* $name]} continue
        set output [[$inst findITerm GCLK] getNet]
        set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {![llength $loads]} continue
        set clusters [::gate_clusters $loads]
        if {[llength $clusters] > $::gate_copies_max} {
            puts "clock_gates: $name joins [llength $clusters] clusters into $::gate_copies_max"
            set last [expr {$::gate_copies_max - 1}]
            set clusters [lreplace $clusters $last end [concat {*}[lrange $clusters $last end]]]
        }
        ::gate_place $inst [::gate_middle [lindex $clusters 0]]
        incr moved
        set index 0
        foreach cluster [lrange $clusters 1 end] {
            incr index
            set copy [odb::dbInst_create $::gate_block [$inst getMaster] ${name}_copy_$index]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $::gate_block [$output getName]_copy_$index]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $cluster {
                $iterm disconnect
                $iterm connect $copy_net
            }
            ::gate_place $copy [::gate_middle $cluster]
            incr copied
        }
        if {[llength $clusters] > 1} {
            puts "clock_gates: $name in [llength $clusters] copies for [llength $loads] loads"
        }
    }
}
detailed_placement
puts "clock_gates: $moved gates placed among their loads, $copied copies added"
