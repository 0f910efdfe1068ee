# UDB chip: synthesis, layout and early sign-off

.PHONY: synth-chip place-chip cts-chip route-chip early-chip

CHIP_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/chip/*.sv))
CHIP_SDC = constraints/udb_chip_func.sdc
CHIP_RESULTS = $(call orfs_results,udb_chip)
CHIP_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHIP_SRAM_NAME = RM_IHPSG13_1P_256x32_c2_bm_bist

# Block views
# The block flow's views once they exist, else a floorplan abstract of the
# block's outline and ports.
CHIP_ABSTRACT = $(abspath $(BUILD)/chip_flow/abstract)
CHIP_BLOCK_VIEWS ?= $(if $(wildcard $(BUILD)/udb_block/views/udb_block.lef),$(BUILD)/udb_block/views,$(CHIP_ABSTRACT))
export CHIP_BLOCK_VIEWS := $(abspath $(CHIP_BLOCK_VIEWS))
BLOCK_OUTLINE = $(shell sed -n 's/^export BLOCK_\(WIDTH\|HEIGHT\) = //p' flow/block/config.mk)

$(foreach view,udb_block.lef udb_block_slow.lib udb_block_typ.lib udb_block_fast.lib,$(CHIP_ABSTRACT)/$(view)) &: rtl/block/udb_block.sv flow/block/config.mk flow/chip/block_abstract.py
	python3 flow/chip/block_abstract.py rtl/block/udb_block.sv $(BLOCK_OUTLINE) $(CHIP_ABSTRACT)

# Synthesis, with the pads, banks and blocks as macros
CHIP_MACRO_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(CHIP_SRAM)/lib/$(CHIP_SRAM_NAME)_slow_1p08V_125C.lib \
	$(CHIP_BLOCK_VIEWS)/udb_block_slow.lib
CHIP_MACRO_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
	$(CHIP_SRAM)/lef/$(CHIP_SRAM_NAME).lef \
	$(CHIP_BLOCK_VIEWS)/udb_block.lef

$(eval $(call synthesis_rule,udb_chip,$(CHIP_RTL),$(CHIP_SDC),$(CHIP_MACRO_LIBS),$(CHIP_MACRO_LEFS)))

synth-chip: $(BUILD)/udb_chip/synth/udb_chip.v

$(CHIP_RESULTS)/1_2_yosys.v: $(BUILD)/udb_chip/synth/udb_chip.v $(CHIP_SDC)
	$(call orfs_start,udb_chip,$(CHIP_SDC))

# Pad, bond pad and macro views for pictures
CHIP_PICTURE_LEFS = $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(CHIP_MACRO_LEFS)

# Layout stages
place-chip: $(CHIP_RESULTS)/1_2_yosys.v
	$(call orfs,udb_chip,flow/chip,place)
	$(call orfs_def,udb_chip,3_place)
	$(call layout_picture,$(CHIP_RESULTS)/3_place.def,runs/udb_chip_placed.png,$(CHIP_PICTURE_LEFS),2)
	$(call layout_timing,udb_chip,flow/chip,3_place,slow,$(CHIP_SDC))
	$(call layout_timing,udb_chip,flow/chip,3_place,fast,$(CHIP_SDC))

cts-chip: place-chip
	$(call orfs,udb_chip,flow/chip,cts)
	$(call orfs_def,udb_chip,4_cts)

route-chip: cts-chip
	$(call orfs,udb_chip,flow/chip,finish)
	$(call orfs_def,udb_chip,6_final)
	$(call layout_picture,$(CHIP_RESULTS)/6_final.def,runs/udb_chip_routed.png,$(CHIP_PICTURE_LEFS),2)

# Sign-off of the constraints on the placed chip
early-chip: place-chip
	$(SIGNOFF) run signoff/udb_chip.toml --early $(CHIP_RESULTS)/3_place.def --out $(BUILD)/signoff_early_chip
