# Equivalence of the placed levels with their RTL

.PHONY: eqcheck-block eqcheck-block-bad eqcheck-chip

EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 3
EQCHECK_WALL ?= 3600

# Netlists under check, each a layout database or a Verilog netlist
EQCHECK_BLOCK_NETLIST ?= $(BLOCK_RESULTS)/3_place.odb
EQCHECK_CHIP_NETLIST ?= $(CHIP_RESULTS)/3_place.odb

# Scan connections of the layout, taken off the copy of the netlist
# The RTL ties the scan ports, and the layout stitches the chains through
# them. With scan_en held low the chains carry no function, so the block's
# scan_out leaves both designs, and at the chip the chain ends at the test
# output muxes and the blocks' scan inputs are tied low as in the RTL.
EQCHECK_BLOCK_CUTS ?= --remove-port scan_out
EQCHECK_CHIP_CUTS ?= --tie 'scan_out_mux_*/A1' --tie 'g_block*.u_block/scan_in'

# Physical-only cells leave the chip's netlist, and the signal pads are
# written out as the reference's pad models give them
EQCHECK_CHIP_CELLS = --drop-cell bondpad_70x70 --drop-cell 'sg13g2_Filler*' \
	--drop-cell sg13g2_Corner --drop-cell 'sg13g2_IOPad*V??' --expand-pad 'sg13g2_IOPad*'

EQCHECK_CHIP_RTL = tools/eqcheck_pads.v $(CHIP_RTL) rtl/block/udb_block.sv
EQCHECK_SRAM_LIB = $(CHIP_SRAM)/lib/$(CHIP_SRAM_NAME)_slow_1p08V_125C.lib

# Copy the netlist under check into a level's folder
# A database is written out as Verilog by laypnr.
# $(call eqcheck_netlist,DIR,NETLIST)
define eqcheck_netlist
	test -f $(2) || { echo "eqcheck: no netlist $(2)"; exit 1; }
	rm -rf $(BUILD)/eqcheck/$(1)
	mkdir -p $(BUILD)/eqcheck/$(1)
	$(if $(filter %.odb,$(2)),\
		printf 'read_db $(abspath $(2))\nwrite_verilog $(abspath $(BUILD)/eqcheck/$(1))/netlist_full.v\n' > $(BUILD)/eqcheck/$(1)/write_verilog.tcl && \
		$(LAYPNR) -exit -no_splash $(BUILD)/eqcheck/$(1)/write_verilog.tcl,\
		cp $(2) $(BUILD)/eqcheck/$(1)/netlist_full.v)
endef

# Fill in a job template, run it and compare its exit code
# eqcheck refuses a path through a symbolic link, which BUILD may be, and
# inputs in its own folder, so it runs in the real folder above the level's.
# EXIT is 0 (equivalent) unless given.
# $(call eqcheck_job,DIR,TEMPLATE,EXIT)
define eqcheck_job
	sed -e 's#@DIR@#$(1)#g' -e 's#@STDCELL_LIB@#$(STDCELL_SLOW_LIB)#' -e 's#@SRAM_LIB@#$(EQCHECK_SRAM_LIB)#' \
		-e 's#@THREADS@#$(EQCHECK_THREADS)#' -e 's#@WALL@#$(EQCHECK_WALL)#' $(2) > $(BUILD)/eqcheck/$(1)/job.yaml
	cd "$$(readlink -f $(BUILD))/eqcheck" && start=$$SECONDS && \
	{ $(EQCHECK) --config $(1)/job.yaml 2>&1 | tee $(1)/run.log; status=$$?; } && \
	echo "eqcheck $(1): exit $$status after $$((SECONDS - start)) s" | tee -a $(1)/run.log && \
	test $$status -eq $(or $(3),0)
endef

# Block, with the inner stages of synthesis as hints
# $(call eqcheck_block,DIR,EXTRA_CUTS,EXIT)
define eqcheck_block
	$(call eqcheck_netlist,$(1),$(EQCHECK_BLOCK_NETLIST))
	python3 tools/eqcheck_netlist.py $(BUILD)/eqcheck/$(1)/netlist_full.v $(BUILD)/eqcheck/$(1)/netlist.v \
		--top udb_block $(EQCHECK_BLOCK_CUTS) $(2)
	$(GATESYN) ref --top udb_block --lib $(STDCELL_SLOW_LIB) --remove-port scan_out --threads $(EQCHECK_THREADS) \
		--findings $(BUILD)/eqcheck/$(1)/ref_findings.txt -o $(BUILD)/eqcheck/$(1)/ref.v $(BLOCK_RTL)
	cp -r $(BUILD)/udb_block/synth/stages $(BUILD)/eqcheck/$(1)/stages
	$(call eqcheck_job,$(1),tools/eqcheck_block.yaml,$(3))
endef

eqcheck-block:
	$(call eqcheck_block,block)

# Show that the check finds a difference where the data of one register of
# the block are tied low
eqcheck-block-bad:
	$(call eqcheck_block,block_bad,--tie 'fifos?0?.u_fifo.down_credit*/D',1)

# Chip, with the blocks and banks compared at their pins
eqcheck-chip:
	$(call eqcheck_netlist,chip,$(EQCHECK_CHIP_NETLIST))
	python3 tools/eqcheck_netlist.py $(BUILD)/eqcheck/chip/netlist_full.v $(BUILD)/eqcheck/chip/netlist.v \
		--top udb_chip $(EQCHECK_CHIP_CUTS) $(EQCHECK_CHIP_CELLS)
	$(GATESYN) ref --top udb_chip --lib $(STDCELL_SLOW_LIB) --lib $(EQCHECK_SRAM_LIB) \
		--blackbox udb_block --blackbox $(CHIP_SRAM_NAME) --three-state --threads $(EQCHECK_THREADS) \
		--findings $(BUILD)/eqcheck/chip/ref_findings.txt -o $(BUILD)/eqcheck/chip/ref.v $(EQCHECK_CHIP_RTL)
	$(call eqcheck_job,chip,tools/eqcheck_chip.yaml)
