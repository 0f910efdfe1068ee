# Cell count of the chip by module, with gatesyn

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} {
        error "chip_count.tcl: $name is not set"
    }
    return $default
}

set out [setting COUNT_OUT]
file mkdir $out
set_thread_count [setting NUM_CORES 4]

# Read the slow corner first, so it sets the units
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef -tech [setting SYNTH_TECH_LEF]
read_lef -library {*}[setting SYNTH_LEFS]
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Keep each unit of the top apart, so cells count by unit
set_keep_hierarchy -ports {udb_engine udb_gpio udb_channel udb_regfile udb_spi udb_tap udb_mbist udb_boundary_scan udb_control udb_clock_reset udb_config_port}
read_rtl -top udb_chip -parameter NUM_BLOCKS=[setting NUM_BLOCKS 6] -ignore_assertions {*}[setting SYNTH_SOURCES]
link_design udb_chip
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]
puts "chip_count.tcl: NUM_BLOCKS [setting NUM_BLOCKS 6]"
synthesize -effort medium
report_cell_usage > $out/cells_by_module.txt
report_results > $out/results.txt
puts "chip_count.tcl: wrote $out/cells_by_module.txt"
