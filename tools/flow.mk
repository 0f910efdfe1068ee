# Tool commands and flow rules for both levels

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 6
BUILD ?= build
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow

# Kit files
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SYNTH_DONT_USE ?= sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_EFFORT ?= high

# Synthesis of DESIGN from its RTL and functional SDC
# $(call synthesis_rule,DESIGN,SOURCES,SDC,EXTRA_LIBS,EXTRA_LEFS)
define synthesis_rule
$(BUILD)/$(1)/synth/$(1).v: $(2) $(3) $(4) $(5) tools/synth.tcl tools/flow.mk
	@mkdir -p $(BUILD)/$(1)/synth
	SYNTH_TOP=$(1) \
	SYNTH_OUT=$(BUILD)/$(1)/synth \
	SYNTH_SOURCES="$(2)" \
	SYNTH_SDC=$(3) \
	SYNTH_LIBS="$(STDCELL_SLOW_LIB) $(4)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(STDCELL_LEF) $(5)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(BUILD)/$(1)/synth/synth.log
endef

# The flow of DESIGN with the configuration in FLOW_DIR
# laypnr stands in for openroad, and the netlist of synthesis_rule is taken
# as it is. make gets -o on the flow's copies of it, or every call would
# start again from synthesis. The platform fixes MATCH_CELL_FOOTPRINT to 1,
# which keeps repair from changing a cell's drive, so only the command line
# can clear it. laypnr's own settings come in before the floorplan, which
# leaves PRE_FLOORPLAN_TCL to this file.
# $(call orfs,DESIGN,FLOW_DIR,TARGETS)
orfs_results = $(abspath $(BUILD)/$(1))/results/ihp-sg13g2/$(1)/base
define orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath $(2))/config.mk \
		WORK_HOME=$(abspath $(BUILD)/$(1)) \
		PROJECT_ROOT=$(CURDIR) \
		NUM_CORES=$(NUM_CORES) \
		OPENROAD_EXE=$(LAYPNR) \
		MATCH_CELL_FOOTPRINT=0 \
		PRE_FLOORPLAN_TCL=$(CURDIR)/tools/laypnr_settings.tcl \
		-o $(call orfs_results,$(1))/1_2_yosys.v \
		-o $(call orfs_results,$(1))/1_2_yosys.sdc \
		$(3)
endef

# Hand the synthesized netlist and the flow SDC to the flow
# Every stage after synthesis is removed first: under -o the flow's make
# takes no notice of a new netlist.
# $(call orfs_start,DESIGN,SDC)
define orfs_start
	rm -rf $(call orfs_results,$(1))
	mkdir -p $(call orfs_results,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call orfs_results,$(1))/1_2_yosys.v
	cp $(2) $(call orfs_results,$(1))/1_2_yosys.sdc
endef

# Write a stage's layout as DEF, for signoff, extraction and pictures
# RESULTS (the results folder) may be left out for the base variant.
# $(call orfs_def,DESIGN,STAGE,RESULTS)
define orfs_def
	cd $(or $(3),$(call orfs_results,$(1))) && \
	printf 'read_lef $(TECH_LEF)\nread_lef $(STDCELL_LEF)\nread_db $(2).odb\nwrite_def $(2).def\n' > write_def_$(2).tcl && \
	$(LAYPNR) -exit -no_splash write_def_$(2).tcl
endef

# Extract a stage's DEF at the sign-off RC corners
# The extraction runs in openroad, the engine that sign-off extracts with,
# and writes STAGE_nominal.spef, STAGE_slow.spef and STAGE_fast.spef beside
# the DEF. MACRO_LEFS are the views of pads, banks and blocks.
# $(call extract_corners,RESULTS,STAGE,MACRO_LEFS)
define extract_corners
	EXTRACT_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(3)" EXTRACT_DEF=$(1)/$(2).def \
	EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_OUT=$(1)/$(2) \
	$(OPENROAD) -exit -no_splash -threads 1 $(CURDIR)/flow/extract.tcl > $(1)/$(2)_extract.log
	tail -3 $(1)/$(2)_extract.log
endef

# Draw a DEF as a PNG with openroad
# save_image draws nothing until the GUI runs, so it goes through gui::show.
# EXTRA_LEFS (pads, macros, blocks) and RESOLUTION (um per pixel, 0.4 by
# default) may be left out.
# $(call layout_picture,DEF,PNG,EXTRA_LEFS,RESOLUTION)
define layout_picture
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash \
		<(printf '$(foreach lef,$(TECH_LEF) $(STDCELL_LEF) $(3),read_lef $(lef)\n)read_def $(1)\ngui::show "gui::fit; save_image -resolution $(or $(4),0.4) $(abspath $(2))" false\n')
endef

# Write a routed level's views at one corner, in a session of its own
# The SDC is read without its set_driving_cell lines.
# RESULTS (the results folder) may be left out for the base variant.
# $(call orfs_views,DESIGN,FLOW_DIR,CORNER,RESULTS)
define orfs_views
	mkdir -p $(BUILD)/$(1)/views
	grep -v set_driving_cell $(or $(4),$(call orfs_results,$(1)))/6_final.sdc > $(BUILD)/$(1)/views/$(1)_views.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(or $(4),$(call orfs_results,$(1))) \
	VIEW_SPEF=$(or $(4),$(call orfs_results,$(1)))/6_final_$(if $(filter typ,$(3)),nominal,$(3)).spef \
	VIEW_CORNER=$(3) VIEW_SDC=$(BUILD)/$(1)/views/$(1)_views.sdc VIEW_OUT=$(BUILD)/$(1)/views \
	$(LAYPNR) -exit -no_splash -threads $(NUM_CORES) $(2)/views.tcl 2>&1 | tee $(BUILD)/$(1)/views/$(3).log
endef

# Repair a routed level in place, as a flow variant of its own
# The variant starts from the base variant's final database, constraints
# and extractions, runs SCRIPT, makes its own final report and GDS, and is
# extracted again.
# $(call orfs_eco,DESIGN,FLOW_DIR,VARIANT,SCRIPT)
orfs_variant_results = $(abspath $(BUILD)/$(1))/results/ihp-sg13g2/$(1)/$(2)
define orfs_eco
	rm -rf $(call orfs_variant_results,$(1),$(3))
	mkdir -p $(call orfs_variant_results,$(1),$(3))
	cp $(call orfs_results,$(1))/6_final.odb $(call orfs_variant_results,$(1),$(3))/5_eco_in.odb
	cp $(call orfs_results,$(1))/6_final.sdc $(call orfs_variant_results,$(1),$(3))/5_eco_in.sdc
	cp $(call orfs_results,$(1))/6_final_slow.spef $(call orfs_variant_results,$(1),$(3))/5_eco_in_slow.spef
	cp $(call orfs_results,$(1))/6_final_fast.spef $(call orfs_variant_results,$(1),$(3))/5_eco_in_fast.spef
	$(call orfs,$(1),$(2),FLOW_VARIANT=$(3) RUN_SCRIPT=$(abspath $(4)) RUN_LOG_NAME_STEM=5_eco run)
	cp $(call orfs_variant_results,$(1),$(3))/6_1_fill.sdc $(call orfs_variant_results,$(1),$(3))/6_final.sdc
	$(call orfs,$(1),$(2),FLOW_VARIANT=$(3) do-6_report do-gds)
	$(call orfs_def,$(1),6_final,$(call orfs_variant_results,$(1),$(3)))
	$(call extract_corners,$(call orfs_variant_results,$(1),$(3)),6_final)
endef

# Time a stage of a level at one corner
# A routed stage is timed on that corner's extraction. RESULTS may be left
# out for the base variant. The report's name carries _shift for the shift
# mode's constraints.
# $(call layout_timing,DESIGN,FLOW_DIR,STAGE,CORNER,SDC,RESULTS)
timing_name = $(3)_$(4)$(if $(findstring shift,$(5)),_shift)$(if $(6),_$(notdir $(6)))
define layout_timing
	mkdir -p $(BUILD)/$(1)/timing
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_DB=$(or $(6),$(call orfs_results,$(1)))/$(3).odb \
	TIMING_SDC=$(5) TIMING_CORNER=$(4) TIMING_OUT=$(abspath $(BUILD)/$(1)/timing/$(timing_name).txt) \
	TIMING_TREE=$(if $(filter 3_place,$(3)),0,1) \
	$(if $(filter 6_final,$(3)),TIMING_SPEF=$(or $(6),$(call orfs_results,$(1)))/6_final_$(4).spef) \
	$(LAYPNR) -exit -no_splash $(2)/report_timing.tcl > $(BUILD)/$(1)/timing/$(timing_name).log
	head -3 $(BUILD)/$(1)/timing/$(timing_name).txt
endef
