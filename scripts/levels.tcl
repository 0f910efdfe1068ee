# Both chip levels in one timer session

# Return an environment setting, or its default
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

# Stop the check with a FAIL line
proc check_fail {message} {
    puts "FAIL: $message"
    exit 1
}

set ::check_top [setting CHECK_TOP udb_chip]
set ::check_block [setting CHECK_BLOCK udb_block]
set ::check_out [file normalize [setting CHECK_OUT build/checks]]
set ::check_corners [setting CHECK_CORNERS "slow typ fast"]
set ::check_modes [setting CHECK_MODES "func shift"]

# Liberty of each corner: cells, pads and memory
# The standard cells' Liberty is the flow platform's, which the flow and
# sign-off read. The kit's own folder holds a later revision of the same
# files (0.1.4 against the platform's 0.1.3), whose delays differ by up to
# 5%, so reading it here would time another library than the one that the
# design was built and signed off on.
set kit_views [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set cell_views [setting CHECK_CELL_VIEWS [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib]
set ::corner_libraries [dict create \
    slow [list \
        $cell_views/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit_views/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $kit_views/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    typ [list \
        $cell_views/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit_views/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $kit_views/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
    fast [list \
        $cell_views/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit_views/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        $kit_views/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]

# Find the SPEF of a corner in a folder of parasitics
# The folder "none" means no parasitics, and a folder without the corner's
# file fails the check.
proc corner_spef {folder corner} {
    if {$folder eq "none"} {
        return ""
    }
    set found [glob -nocomplain -directory $folder *${corner}*.spef]
    if {[llength $found] != 1} {
        check_fail "expected one SPEF for corner $corner in $folder, found [llength $found]"
    }
    return [lindex $found 0]
}

# Read the netlists of both levels, link the top and annotate parasitics
proc read_levels {corner} {
    if {![dict exists $::corner_libraries $corner]} {
        check_fail "unknown corner $corner"
    }
    foreach library [dict get $::corner_libraries $corner] {
        if {![file readable $library]} {
            check_fail "missing Liberty $library"
        }
        read_liberty $library
    }

    # Read the block first, so its module is defined when the top names it
    set block_netlist [setting CHECK_BLOCK_NETLIST build/signoff/$::check_block/layout/final.v]
    set top_netlist [setting CHECK_TOP_NETLIST build/signoff/$::check_top/layout/final.v]
    foreach netlist [list $block_netlist $top_netlist] {
        if {![file readable $netlist]} {
            check_fail "missing netlist $netlist"
        }
        puts "reading $netlist"
        read_verilog $netlist
    }
    if {![link_design $::check_top]} {
        check_fail "cannot link $::check_top"
    }

    # Find the hardened block's copies
    set ::block_instances [get_cells -quiet -hierarchical -filter "ref_name == $::check_block"]
    set copies [llength $::block_instances]
    set leaf_count [llength [get_cells -quiet -hierarchical -filter "is_hierarchical == 0"]]
    puts "linked $::check_top: $copies copies of $::check_block, $leaf_count leaf cells"
    if {$copies == 0} {
        check_fail "no instance of $::check_block under $::check_top"
    }

    # Annotate each level's parasitics of this corner
    set top_spef [corner_spef [setting CHECK_TOP_PARASITICS build/signoff/$::check_top/parasitics] $corner]
    set block_spef [corner_spef [setting CHECK_BLOCK_PARASITICS build/signoff/$::check_block/parasitics] $corner]
    if {$top_spef eq "" || $block_spef eq ""} {
        puts "note: no parasitics for one level at corner $corner, so its wires count as zero"
    }
    if {$top_spef ne ""} {
        puts "reading $top_spef"
        read_spef $top_spef
    }
    if {$block_spef ne ""} {
        foreach instance $::block_instances {
            puts "reading $block_spef for [get_full_name $instance]"
            read_spef -path [get_full_name $instance] $block_spef
        }
    }

    # Refuse drivers without parasitics once both levels have them
    # Tie cells (outputs L_HI and L_LO) can drive a net that has no wire in
    # the SPEF, and a constant needs none. The chip's ports and the pad
    # cells' pad pins drive only the wire between bond pad and pad cell,
    # which the board's load stands for.
    if {$top_spef ne "" && $block_spef ne ""} {
        with_output_to_variable text {report_parasitic_annotation -report_unannotated}
        set missing {}
        foreach line [split $text "\n"] {
            set pin [string trim $line]
            if {$pin ne "" && ![string match Found* $pin] && ![regexp {/L_(HI|LO)$} $pin] && [string first / $pin] >= 0 && ![string match */pad $pin]} {
                lappend missing $pin
            }
        }
        if {[llength $missing]} {
            puts "without parasitics: [lrange $missing 0 19]"
            check_fail "[llength $missing] drivers without parasitics at corner $corner"
        }
        puts "every driver annotated at corner $corner"
    }
}

# Read a mode's constraints with the clocks propagated
proc read_mode {mode} {
    set sdc [setting CHECK_SDC_[string toupper $mode] constraints/${::check_top}_${mode}.sdc]
    if {![file readable $sdc]} {
        check_fail "missing constraints $sdc for mode $mode"
    }
    set ::clock_tree_built 1
    puts "reading $sdc"
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Run a script again for each scene, one session each
# A scene is a mode and corner, or a workload, given as environment
# settings. With several corners in one session a generated clock mixes
# their latencies, so every scene gets a timer of its own. Each session
# prints its own PASS or FAIL line, and any session that fails fails the
# check.
proc run_scenes {script scenes} {
    set failed {}
    foreach scene $scenes {
        puts "=== [dict values $scene]"
        set command [list env]
        dict for {name value} $scene {
            lappend command $name=$value
        }
        lappend command [info nameofexecutable] -no_splash -exit $script
        if {[catch {exec {*}$command >@ stdout 2>@ stderr}]} {
            lappend failed [join [dict values $scene] /]
        }
    }
    return $failed
}
