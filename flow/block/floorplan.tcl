# After the floorplan

source $::env(BLOCK_FLOW)/pins.tcl

# Swap before the power grid, which the swap cannot follow on this kit
source $::env(BLOCK_FLOW)/scan_swap.tcl

# Read the constraints again, since their register pins were replaced
read_sdc $::env(BLOCK_SDC)
