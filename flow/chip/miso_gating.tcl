# MISO clock select in shift

# Switch off the gating check inferred at the select
# miso_clock_select takes spi_sck on A1, the inverse of test_mode on A2 and
# the test clock on B1. In shift the timer infers a gating check from A1
# against the clock on B1, although A2 is held at 0 there, so the check is
# switched off only where the timer itself holds A2 at 0.
proc ::miso_select_gating {} {
    set select [get_cells -quiet miso_clock_select]
    if {[llength $select] == 0} {
        puts "miso_gating: no miso_clock_select in this layout"
        return
    }
    set value [sta::pin_sim_logic_value [get_pins miso_clock_select/A2]]
    if {$value eq "0"} {
        set_disable_inferred_clock_gating $select
        puts "miso_gating: miso_clock_select/A2 held at 0, gating check from spi_sck on A1 switched off"
    } else {
        puts "miso_gating: miso_clock_select/A2 at $value, gating checks kept"
    }
}
