# Power grid

# Connect supply pins
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
add_global_connection -net {VDD} -pin_pattern {^vdd$}
add_global_connection -net {VSS} -pin_pattern {^vss$}
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid
# The ring takes the six VDD and six VSS pads. TopMetal2 lines wider than
# 5 um must keep 5 um apart over runs of 50 um, which the ring's spacing
# and the straps' pitch both allow. The keep-out corner's routing
# blockages cut the straps at its edge.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} \
    -core_offsets {5.0} -connect_to_pads
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {6.0} -pitch {60.0} -spacing {24.0} \
    -offset {20.0} -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {10.0} -pitch {80.0} -spacing {30.0} \
    -offset {20.0} -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# Blocks
# Their supply pins are TopMetal1 straps, joined from the core's TopMetal2
# straps above them.
define_pdn_grid -name {block} -macro -cells {udb_block} -grid_over_boundary
add_pdn_connect -grid {block} -layers {TopMetal1 TopMetal2}

# Banks
# At R90 and R270 the banks' Metal4 supply pins run east to west, so the
# core's TopMetal1 straps cross them and take them down through Metal5.
define_pdn_grid -name {bank} -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist} -grid_over_boundary
add_pdn_connect -grid {bank} -layers {Metal4 TopMetal1}
