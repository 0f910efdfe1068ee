# Timing of the placed or routed chip at one corner

# Run with TIMING_DB, TIMING_SDC, TIMING_CORNER (slow or fast), TIMING_TREE
# (0 or 1), TIMING_OUT and CHIP_BLOCK_VIEWS set, and TIMING_SPEF for a
# routed layout.
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
set corner $::env(TIMING_CORNER)
read_liberty $platform/lib/[dict get {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]
read_liberty $platform/lib/[dict get {
    slow sg13g2_io_slow_1p08V_3p0V_125C.lib
    fast sg13g2_io_fast_1p32V_3p6V_m40C.lib
} $corner]
read_liberty ${sram}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib
read_liberty $::env(CHIP_BLOCK_VIEWS)/udb_block_$corner.lib
read_db $::env(TIMING_DB)

# Read the wires, then the constraints, as sign-off does
# The port budgets then count from the register that sign-off takes as
# the mean.
source $platform/setRC.tcl
if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built $::env(TIMING_TREE)
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source [file dirname [info script]]/miso_gating.tcl
::miso_select_gating

set out $::env(TIMING_OUT)
puts "report_timing: writing $out"

proc section {title} {
    upvar out out
    set file [open $out a]
    puts $file "\n==== $title"
    close $file
}

# Find macro pins by cell and pin pattern
proc macro_pins {cell pattern} {
    get_pins -of_objects [get_cells -filter "ref_name == $cell" *] -filter "name =~ $pattern"
}

set blocks udb_block
set banks RM_IHPSG13_1P_256x32_c2_bm_bist
set file [open $out w]
close $file

# Summary
section summary
report_worst_slack -max -digits 3 >> $out
report_worst_slack -min -digits 3 >> $out
report_tns -digits 3 >> $out
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $out
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $out
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks clk] -digits 3 -fields {fanout cap slew} >> $out
source [file dirname [file dirname [info script]]]/endpoints.tcl
write_endpoint_slacks $out.ends 100000

# Channel: a block's source through a line mux to the lines of every block
section channel
report_checks -path_delay max -through [macro_pins $blocks chn_out*] -through [macro_pins $blocks chn_in*] \
    -digits 3 -fields {fanout cap slew} >> $out

# Chain between neighbours: a block's chain output into the next block
section chain
report_checks -path_delay max -through [macro_pins $blocks msb_*_out] -through [macro_pins $blocks lsb_*_in] \
    -digits 3 -fields {fanout cap slew} >> $out
report_checks -path_delay max -through [macro_pins $blocks lsb_shift_out] -through [macro_pins $blocks msb_shift_in] \
    -digits 3 >> $out

# Bank read: the macro's clock to its wrapper's read register
section bank_read
report_checks -path_delay max -through [macro_pins $banks A_DOUT*] -digits 3 -fields {fanout cap slew} >> $out

# Bank inputs: hold and setup at the macro's pins
section bank_input_hold
report_checks -path_delay min -to [macro_pins $banks A_*] -group_path_count 5 -format end -digits 3 >> $out
report_checks -path_delay min -to [macro_pins $banks A_*] -digits 3 >> $out
section bank_input_setup
report_checks -path_delay max -to [macro_pins $banks A_*] -digits 3 >> $out

# SPI and TAP outputs
section miso
report_checks -path_delay max -to [get_ports spi_miso] -digits 3 -fields {fanout cap slew} >> $out
report_checks -path_delay min -to [get_ports spi_miso] -digits 3 >> $out
section tdo
report_checks -path_delay max -to [get_ports jtag_tdo] -digits 3 >> $out

# GPIO pads: input pad to the first synchronizer stage, output register to pin
section gpio_input
report_checks -path_delay max -from [get_ports gpio*] -group_path_count 32 -format end -digits 3 >> $out
report_checks -path_delay max -from [get_ports gpio*] -digits 3 -fields {fanout cap slew} >> $out
section gpio_output
report_checks -path_delay max -to [get_ports gpio*] -group_path_count 32 -format end -digits 3 >> $out
report_checks -path_delay max -from [get_clocks clk] -to [get_ports gpio*] -digits 3 -fields {fanout cap slew} >> $out
report_checks -path_delay min -to [get_ports gpio*] -digits 3 >> $out
