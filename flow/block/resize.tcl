# After the placement repair of slews and loads

# Repair setup on the placement, with the chains stitched and ideal clocks,
# so the placed database already meets the period. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
