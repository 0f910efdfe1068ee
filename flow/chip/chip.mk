# UDB chip: synthesis, layout and early sign-off

.PHONY: synth-chip place-chip cts-chip route-chip extract-chip eco-chip views-chip eco-extracted-chip timing-chip gds-chip early-chip

CHIP_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) $(sort $(wildcard rtl/chip/*.sv))
CHIP_SDC = constraints/udb_chip_func.sdc
CHIP_SHIFT_SDC = constraints/udb_chip_shift.sdc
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

# Block LEF for the layout tool
# The block's LEF states each input's gate at the layer where the block's
# own wiring joins it, up to Metal4, and the router's antenna check counts
# the gate from that layer up. Sign-off counts it from the pin's layer, so
# a long Metal3 wire into a block input passed the router and failed
# sign-off. The layout steps read a copy that states the gates without a
# layer.
export CHIP_ROUTER_LEF := $(abspath $(BUILD)/chip_flow/udb_block_router.lef)

$(CHIP_ROUTER_LEF): $(CHIP_BLOCK_VIEWS)/udb_block.lef
	mkdir -p $(dir $@)
	sed -E 's/^( *ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $< > $@
	@echo "$@: $$(grep -c ANTENNAGATEAREA $@) input gate areas stated without a layer"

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
place-chip: $(CHIP_RESULTS)/1_2_yosys.v $(CHIP_ROUTER_LEF)
	$(call orfs,udb_chip,flow/chip,place)
	$(call orfs_def,udb_chip,3_place)
	$(call layout_picture,$(CHIP_RESULTS)/3_place.def,runs/udb_chip_placed.png,$(CHIP_PICTURE_LEFS),2)
	$(call layout_timing,udb_chip,flow/chip,3_place,slow,$(CHIP_SDC))
	$(call layout_timing,udb_chip,flow/chip,3_place,fast,$(CHIP_SDC))

# The tree and routing go on from the layout that stands
# CHIP_CLOCK_TRUNK, CHIP_CLOCK_GATES and CHIP_CLOCK_LEAVES choose a designed
# trunk and its variants for the clk tree. The flow's make drops the command
# line of the make above it, so the settings are passed on by name.
CHIP_CLOCK_TRUNK ?= 0
CHIP_CLOCK_GATES ?= 0
CHIP_CLOCK_LEAVES ?= 0
CHIP_CLOCK_SETTINGS = CHIP_CLOCK_TRUNK=$(CHIP_CLOCK_TRUNK) CHIP_CLOCK_GATES=$(CHIP_CLOCK_GATES) CHIP_CLOCK_LEAVES=$(CHIP_CLOCK_LEAVES)

cts-chip:
	$(call orfs,udb_chip,flow/chip,$(CHIP_CLOCK_SETTINGS) cts)
	$(call orfs_def,udb_chip,4_cts)
	$(call layout_timing,udb_chip,flow/chip,4_cts,slow,$(CHIP_SDC))
	$(call layout_timing,udb_chip,flow/chip,4_cts,fast,$(CHIP_SDC))

route-chip:
	$(call orfs,udb_chip,flow/chip,$(CHIP_CLOCK_SETTINGS) finish)
	$(call orfs_def,udb_chip,6_final)
	$(MAKE) extract-chip
	$(call layout_picture,$(CHIP_RESULTS)/6_final.def,runs/udb_chip_routed.png,$(CHIP_PICTURE_LEFS),2)
	$(call layout_timing,udb_chip,flow/chip,6_final,slow,$(CHIP_SDC))
	$(call layout_timing,udb_chip,flow/chip,6_final,fast,$(CHIP_SDC))

# Timing repair of the routed chip, as the variant that sign-off takes
# Hold in shift and then timing in function are repaired in two sessions,
# each with its own constraints alone, on the routed chip's extraction.
# A third session repairs what the rerouting left, on a new extraction.
CHIP_FINAL = $(call orfs_variant_results,udb_chip,eco)
CHIP_EXTRACT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	$(CHIP_SRAM)/lef/$(CHIP_SRAM_NAME).lef $(CHIP_BLOCK_VIEWS)/udb_block.lef

extract-chip:
	$(call extract_corners,$(CHIP_RESULTS),6_final,$(CHIP_EXTRACT_LEFS))

eco-chip:
	rm -rf $(CHIP_FINAL)
	mkdir -p $(CHIP_FINAL)
	cp $(CHIP_RESULTS)/6_final.odb $(CHIP_FINAL)/5_eco_in.odb
	cp $(CHIP_RESULTS)/6_final.sdc $(CHIP_FINAL)/5_eco_in.sdc
	cp $(CHIP_RESULTS)/6_final_slow.spef $(CHIP_FINAL)/5_eco_in_slow.spef
	cp $(CHIP_RESULTS)/6_final_fast.spef $(CHIP_FINAL)/5_eco_in_fast.spef
	$(call orfs,udb_chip,flow/chip,FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/chip/eco_shift.tcl) RUN_LOG_NAME_STEM=5_eco_shift run)
	$(call orfs,udb_chip,flow/chip,FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/chip/eco.tcl) RUN_LOG_NAME_STEM=5_eco run)
	$(MAKE) eco-extracted-chip

# A repair of the function ECO's layout on its own extraction
# The extracted repair runs twice. Its hold buffers and the nets that it
# routes again can lengthen a setup path that it has timed as met: in one
# run a grant path of the engine went from +0.225 to -0.122 ns through two
# rerouted nets, which the second pass sees on a fresh extraction.
eco-extracted-chip:
	$(call orfs_def,udb_chip,6_1_fill,$(CHIP_FINAL))
	$(call extract_corners,$(CHIP_FINAL),6_1_fill,$(CHIP_EXTRACT_LEFS))
	$(call orfs,udb_chip,flow/chip,FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/chip/eco_extracted.tcl) RUN_LOG_NAME_STEM=5_eco_extracted run)
	$(call orfs_def,udb_chip,6_1_fill,$(CHIP_FINAL))
	$(call extract_corners,$(CHIP_FINAL),6_1_fill,$(CHIP_EXTRACT_LEFS))
	$(call orfs,udb_chip,flow/chip,FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/chip/eco_extracted.tcl) RUN_LOG_NAME_STEM=5_eco_extracted_2 run)
	$(call orfs,udb_chip,flow/chip,FLOW_VARIANT=eco do-6_report do-gds)
	$(call extract_corners,$(CHIP_FINAL),6_final,$(CHIP_EXTRACT_LEFS))
	$(call layout_picture,$(CHIP_FINAL)/6_final.def,runs/udb_chip_routed.png,$(CHIP_PICTURE_LEFS),2)
	$(MAKE) timing-chip

# Timing of the repaired chip in both modes at both corners
timing-chip:
	$(call layout_timing,udb_chip,flow/chip,6_final,slow,$(CHIP_SDC),$(CHIP_FINAL))
	$(call layout_timing,udb_chip,flow/chip,6_final,fast,$(CHIP_SDC),$(CHIP_FINAL))
	$(call layout_timing,udb_chip,flow/chip,6_final,slow,$(CHIP_SHIFT_SDC),$(CHIP_FINAL))
	$(call layout_timing,udb_chip,flow/chip,6_final,fast,$(CHIP_SHIFT_SDC),$(CHIP_FINAL))

# Hand-off views of the repaired chip, one corner to a session
CHIP_VIEWS = $(BUILD)/udb_chip/views

views-chip:
	mkdir -p $(CHIP_VIEWS)
	$(foreach corner,slow typ fast,PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$(corner) VIEW_DB=$(CHIP_FINAL)/6_final.odb \
		VIEW_SPEF=$(CHIP_FINAL)/6_final_$(if $(filter typ,$(corner)),nominal,$(corner)).spef VIEW_SDC=$(CHIP_SDC) \
		VIEW_BLOCK_VIEWS=$(CHIP_BLOCK_VIEWS) VIEW_OUT=$(CHIP_VIEWS) \
		$(LAYPNR) -exit -no_splash -threads $(NUM_CORES) flow/chip/views.tcl > $(CHIP_VIEWS)/$(corner).log && ) true
	ls -l $(CHIP_VIEWS)

# Layout for sign-off: the kit's seal ring on the die edge, the kit's metal
# fill, an own front-end fill and metal fill of the gaps that the kit's
# leaves over the blocks and banks, and the kit's density rules
CHIP_LAYOUT = $(BUILD)/udb_chip/final
CHIP_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

gds-chip:
	mkdir -p $(CHIP_LAYOUT)
	side=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(CHIP_FINAL)/6_final.def) && \
	$(CHIP_KLAYOUT) klayout -n sg13g2 -zz -r $(CHIP_KIT_SCRIPTS)/scripts/sealring.py \
		-rd width=$$side -rd height=$$side -rd input=$(CHIP_FINAL)/6_final.gds -rd output=$(abspath $(CHIP_LAYOUT))/udb_chip_sealed.gds
	$(CHIP_KLAYOUT) klayout -n sg13g2 -zz -r $(CHIP_KIT_SCRIPTS)/scripts/filler.py \
		-rd output_file=$(abspath $(CHIP_LAYOUT))/udb_chip_metal_fill.gds -rd no_activ $(abspath $(CHIP_LAYOUT))/udb_chip_sealed.gds
	python3 flow/chip/fill.py $(CHIP_LAYOUT)/udb_chip_metal_fill.gds $(CHIP_LAYOUT)/udb_chip.gds $(NUM_CORES)
	rm -rf $(CHIP_LAYOUT)/density
	cd $(CHIP_KIT_SCRIPTS)/drc && $(CHIP_KLAYOUT) python3 run_drc.py --path=$(abspath $(CHIP_LAYOUT))/udb_chip.gds \
		--topcell=udb_chip --density_only --density_thr=$(NUM_CORES) --run_dir=$(abspath $(CHIP_LAYOUT))/density \
		2>&1 | tee $(abspath $(CHIP_LAYOUT))/density.log

# Sign-off of the constraints on the placed chip
early-chip: place-chip
	$(SIGNOFF) run signoff/udb_chip.toml --early $(CHIP_RESULTS)/3_place.def --out $(BUILD)/signoff_early_chip
