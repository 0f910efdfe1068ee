# laypnr settings for both levels

# Both are kept in the database, so the floorplan step sets them once for
# every later step.

# Leave out the cures against crosstalk, which no sign-off limit asks for and
# which cost thousands of buffers at a large top
set_signoff_parts -noise_cures 0

# Price speed higher than area, since each level is sized for its rows
set_opt_config -area_per_period 20

# Go on closing the paths within reach when the worst cannot be met, as on
# the block's chain outputs
set_opt_config -close_reachable 1
