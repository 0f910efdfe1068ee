# Synthesis of one level with gatesyn

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting NUM_CORES 6]

# Read the slow corner first, so it sets the units
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef -tech [setting SYNTH_TECH_LEF]
read_lef -library {*}[setting SYNTH_LEFS]

# Tie cells as the flow expects them
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Keep the modules apart only for a count of cells by module
if {[setting SYNTH_BY_MODULE 0]} {
    set_keep_hierarchy -all
}

set_reset_inputs [setting SYNTH_RESET rst_n]
read_rtl -top $top -ignore_assertions {*}[setting SYNTH_SOURCES]
link_design $top
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

puts "synth.tcl: building $top"
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.txt
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
puts "synth.tcl: wrote $out/$top.v"
report_results
