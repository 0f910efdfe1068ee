# UDB chip flow settings

export DESIGN_NAME = udb_chip
export DESIGN_NICKNAME = udb_chip
export PLATFORM = ihp-sg13g2

export CHIP_FLOW = $(PROJECT_ROOT)/flow/chip

# Synthesis
# The netlist comes from the project's own synthesis run, with udb_block as
# a macro.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/udb_chip/synth/udb_chip.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/udb_chip_func.sdc
export CHIP_SDC = $(SDC_FILE)

# Macros
# The block's views come from the block flow, or from the floorplan
# abstract until the block is placed.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
# The layout steps read the block's LEF as chip.mk copies it, with each
# input's gate area stated at every layer.
export CHIP_BLOCK_VIEWS ?= $(PROJECT_ROOT)/build/udb_block/views
export CHIP_ROUTER_LEF ?= $(PROJECT_ROOT)/build/chip_flow/udb_block_router.lef
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(CHIP_ROUTER_LEF)
export CHIP_BLOCK_LAYOUT ?= $(PROJECT_ROOT)/build/udb_block/results/ihp-sg13g2/udb_block/eco/6_final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(CHIP_BLOCK_LAYOUT)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(CHIP_BLOCK_VIEWS)/udb_block_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(CHIP_BLOCK_VIEWS)/udb_block_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(CHIP_BLOCK_VIEWS)/udb_block_typ.lib

# Cells
# Pad cells are instantiated only by the pad wrappers, and a synthesized or
# repaired path must never take one for a buffer.
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Corners
export CORNERS = slow fast

# Floorplan
# The core side and the ring around it are derived in the chip floorplan
# run record. The pad ring needs 320 um from the die edge (seal ring 70,
# bond pads 70, pad cells 180), and the core ring and the pad pins take the
# next 50 um.
export CHIP_CORE_SIDE ?= 1878.24
export CHIP_CORE_OFFSET = 370.08
export CHIP_DIE_SIDE = $(shell echo "$(CHIP_CORE_SIDE) + 2 * $(CHIP_CORE_OFFSET)" | bc)
export DIE_AREA = 0 0 $(CHIP_DIE_SIDE) $(CHIP_DIE_SIDE)
export CORE_AREA = $(CHIP_CORE_OFFSET) $(CHIP_CORE_OFFSET) $(shell echo "$(CHIP_CORE_OFFSET) + $(CHIP_CORE_SIDE)" | bc) $(shell echo "$(CHIP_CORE_OFFSET) + $(CHIP_CORE_SIDE)" | bc)
export FOOTPRINT_TCL = $(CHIP_FLOW)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(CHIP_FLOW)/scan_swap.tcl
export MAKE_TRACKS = $(CHIP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(CHIP_FLOW)/global_route.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(CHIP_FLOW)/power_grid.tcl
export POST_PDN_TCL = $(CHIP_FLOW)/supply_straps.tcl
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.6
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CHIP_FLOW)/placement.tcl
export POST_GLOBAL_PLACE_TCL = $(CHIP_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(CHIP_FLOW)/resize.tcl
export OR_SEED = 11

# Scan
# Each block holds two chains of this length (block flow's stitch log),
# which the chip's chains take in as segments.
export CHIP_BLOCK_CHAIN_LENGTH = 586

# Clock tree
# The tree is built without repair. The hook takes the banks' clocks early,
# reads the constraints again and repairs both modes. A buffer distance of
# 100 um strung 13 buffers along the 2 mm from the clk pad to the west
# pads, so the tree builder picks its own.
# The tree's skew is bounded by the specification's 0.15 ns in a group.
# The builder keeps about 0.27 ns of that back for legalizing and routing,
# so it balances as closely as it can and adds about 0.25 ns of latency
# over a bound of 0.4 ns. CTS_ARGS replaces the flow's own options.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHIP_FLOW)/clock_tree.tcl
export CHIP_SHIFT_SDC = $(PROJECT_ROOT)/constraints/udb_chip_shift.sdc
export CHIP_BANK_CLOCK_LEAD = 0.8

# clk trunk
# With CHIP_CLOCK_TRUNK = 1 the tree starts from a trunk of sg13g2_buf_16
# from the clk pad into the channel, with a tap for each branch of the
# data flow. The builder keeps the trunk and builds below each tap, and
# the hook after the tree balances the taps. It stays off, because the
# tree came out with more skew and more cells than the builder's own
# (Designed clk trunk, in the run records).
# CHIP_CLOCK_TRUNK = groups gives each group of the tree budget a tap
# instead: the chip's own registers, the GPIO registers of each side, and
# the block root gates. CHIP_CLOCK_GATES = move puts each clk gate at the
# middle of its loads ahead of the trunk, and copy also copies it for each
# part of its loads wider than 300 um. CHIP_CLOCK_LEAVES = 1 puts buffers
# ahead of the leaves that come early below a tap. All stay off, since no
# setting met the budget and none came out better on every figure (Fourth
# attempt, in the clock tree record).
export CHIP_CLOCK_TRUNK ?= 0
export CHIP_CLOCK_GATES ?= 0
export CHIP_CLOCK_LEAVES ?= 0
ifneq ($(CHIP_CLOCK_TRUNK),0)
export PRE_CTS_TCL = $(CHIP_FLOW)/clock_trunk.tcl
endif

# Routing
# Diodes beside the blocks' pins go in ahead of global routing.
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW)/antenna_cells.tcl

# Repair
# Setup is repaired on placement and global-route estimates with 0.2 ns in
# hand, because extraction put the engine's configuration paths 0.3 ns
# later than those estimates. The routed chip's ECO sessions time on the
# extraction at sign-off's RC corners and keep 0.1 ns of setup, for the
# nets that they route again. Hold keeps 0.1 ns everywhere, which the
# banks' inputs need at the slow corner and the shift ECO takes as well.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.2
export CHIP_ECO_SETUP_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Fill
# Decap cells next to the rails break Metal1 rules.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
