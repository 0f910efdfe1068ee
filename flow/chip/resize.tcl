# Setup repair on the placement

# The engine's deep read and grant paths need sizing before the tree, or
# they leave the tree a period that it cannot reach. Hold waits for the
# tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Repair the GPIO outputs once more against a 6 ns share from register to
# pin. With the input pad path of about 1 ns this keeps a GPIO round trip
# within five periods counted at the pins, where the port budget alone
# would allow 12 ns from the clock pad. The constraints are then read again.
set_output_delay -clock clk -max 1.25 [get_ports {gpio[*]}]
repair_timing_helper -setup
read_sdc $::env(CHIP_SDC)
