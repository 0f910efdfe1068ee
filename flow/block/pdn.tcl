# Block power grid

# Connect the cells' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails under the rows and TopMetal1 straps as the block's pins
# Nothing is drawn on Metal5 but the via landings, so the chip can route
# over the block there. The chip joins the TopMetal1 straps from TopMetal2.
define_pdn_grid -name block_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid block_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid block_grid -layers {Metal1 TopMetal1}
