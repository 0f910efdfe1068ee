# Setup repair on the placement

# The engine's deep read and grant paths need sizing before the tree, or
# they leave the tree a period that it cannot reach. Hold waits for the
# tree.
estimate_parasitics -placement
repair_timing_helper -setup
