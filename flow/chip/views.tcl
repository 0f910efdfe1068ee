# Hand-off views of the routed chip at one corner

# Run with VIEW_CORNER (slow, typ or fast), VIEW_SPEF (that corner's
# extraction), VIEW_SDC, VIEW_DB, VIEW_BLOCK_VIEWS and VIEW_OUT set. Only
# the one corner's Liberty is read, as for the block's views.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
read_liberty $platform/lib/[dict get {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]
read_liberty $platform/lib/[dict get {
    slow sg13g2_io_slow_1p08V_3p0V_125C.lib
    typ sg13g2_io_typ_1p2V_3p3V_25C.lib
    fast sg13g2_io_fast_1p32V_3p6V_m40C.lib
} $corner]
read_liberty ${sram}_[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner].lib
read_liberty $::env(VIEW_BLOCK_VIEWS)/udb_block_$corner.lib
read_db $::env(VIEW_DB)

# Read the corner's extraction, then the constraints
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the timing model and, once, the abstract
file mkdir $::env(VIEW_OUT)
puts "views: writing the chip's $corner view"
write_timing_model -library_name udb_chip_$corner $::env(VIEW_OUT)/udb_chip_$corner.lib
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/udb_chip.lef
}
