# Abstract and timing view of the routed block at one corner

# Run with VIEW_CORNER (slow, typ or fast), VIEW_SPEF (that corner's extraction), VIEW_SDC and VIEW_OUT set. Only the
# one corner's Liberty is read: with several loaded, every view gets the slow corner's clock to output.
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/[dict get {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]
read_db $results/6_final.odb

# Constraints without the driving cells, which would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The chip's tree reaches the clock pin, so the model starts there
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_OUT)
puts "views: writing the $corner view"
write_timing_model -library_name udb_block_$corner $::env(VIEW_OUT)/udb_block_$corner.lib

# Return the obstruction shapes of one layer in a LEF text
proc layer_obstruction {text layer} {
    set start [string first "    LAYER $layer ;" [string range $text [string first "  OBS" $text] end]]
    if {$start < 0} {
        return ""
    }
    set start [expr {$start + [string first "  OBS" $text]}]
    set rest [string range $text [expr {$start + 1}] end]
    set stops [lmap mark {"    LAYER " "  END"} {string first $mark $rest}]
    set stop [tcl::mathfunc::min {*}[lsearch -all -inline -not $stops -1]]
    return [string range $text $start [expr {$start + $stop}]]
}

# Close Metal1 to Metal4 and TopMetal1 over the whole block, but keep the
# exact via landings on Metal5, so the chip can route across on Metal5.
if {$corner eq "typ"} {
    set lef $::env(VIEW_OUT)/udb_block.lef
    write_abstract_lef -bloat_occupied_layers $lef.closed
    write_abstract_lef -bloat_factor 0 $lef.exact
    set closed [read [set channel [open $lef.closed]]]
    close $channel
    set exact [read [set channel [open $lef.exact]]]
    close $channel
    set merged [string map [list [layer_obstruction $closed Metal5] [layer_obstruction $exact Metal5]] $closed]
    set channel [open $lef w]
    puts -nonewline $channel $merged
    close $channel
    file delete $lef.closed $lef.exact
    puts "views: Metal5 keeps [regexp -all {RECT} [layer_obstruction $merged Metal5]] shapes"
}
