# UDB block flow settings

export DESIGN_NAME = udb_block
export DESIGN_NICKNAME = udb_block
export PLATFORM = ihp-sg13g2

export BLOCK_FLOW = $(PROJECT_ROOT)/flow/block

# Synthesis
# The netlist comes from the project's own synthesis run.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/udb_block/synth/udb_block.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/udb_block_func.sdc
export BLOCK_SDC = $(SDC_FILE)
export DONT_USE_CELLS += sg13g2_IOPad*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Floorplan
# Sizes are derived in the run record of the block floorplan.
export BLOCK_WIDTH = 336.0
export BLOCK_HEIGHT = 706.86
export DIE_AREA = 0 0 $(BLOCK_WIDTH) $(BLOCK_HEIGHT)
export CORE_AREA = 4.8 3.78 $(shell echo "$(BLOCK_WIDTH) - 4.8" | bc) $(shell echo "$(BLOCK_HEIGHT) - 3.78" | bc)
export MAKE_TRACKS = $(BLOCK_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(BLOCK_FLOW)/fastroute.tcl
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# Placement
# Timing-driven placement is left off with scan on this kit, so setup is
# repaired once the chains are stitched.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(BLOCK_FLOW)/resize.tcl
export OR_SEED = 7

# Clock tree
# The tree is built without repair, and the hook sources the SDC again with
# the tree in place before it repairs.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_FLOW)/clock_tree.tcl

# Repair
# Setup is repaired on global-route estimates with 0.15 ns in hand, because
# extraction at the slow corner put the PAL paths from chn_in 0.2 ns later
# than those estimates. The routed block's ECO times on the extraction at
# sign-off's RC corners.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.15
export TNS_END_PERCENT = 100

# Routing and fill
# Decap cells break Metal1 rules next to the rails, so fill uses fill cells
# only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
