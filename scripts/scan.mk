# Scan shift and flush on the final netlists

.PHONY: scan-flush-block scan-flush-chip scan-flush-bad

SCAN_FLUSH = python3 scripts/scan_flush.py --threads $(SCAN_THREADS)
SCAN_THREADS ?= 3
SCAN_BLOCK_NETLIST ?= $(BLOCK_FINAL)/6_final.v

# The newest of the chip's repaired netlist, routed netlist and placed layout
SCAN_CHIP_LAYOUTS = $(wildcard $(CHIP_FINAL)/6_final.v $(CHIP_RESULTS)/6_final.v $(CHIP_RESULTS)/3_place.def)
SCAN_CHIP_NETLIST ?= $(if $(SCAN_CHIP_LAYOUTS),$(firstword $(shell ls -t $(SCAN_CHIP_LAYOUTS))),$(CHIP_FINAL)/6_final.v)
SCAN_CHIP_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(CHIP_MACRO_LEFS) $(PLATFORM_DIR)/lef/bondpad_70x70.lef

scan-flush-block:
	$(SCAN_FLUSH) block --block-netlist $(SCAN_BLOCK_NETLIST)

scan-flush-chip:
	$(SCAN_FLUSH) chip --block-netlist $(SCAN_BLOCK_NETLIST) --chip-netlist $(SCAN_CHIP_NETLIST) --lefs "$(SCAN_CHIP_LEFS)"

# Show that the check fails on a block whose chains cross
SCAN_SWAP = $(BUILD)/scan_sim/swap

scan-flush-bad:
	python3 tests/cases/make_scan_swap.py $(SCAN_BLOCK_NETLIST) $(SCAN_SWAP)/udb_block_swapped.v
	! $(SCAN_FLUSH) block --block-netlist $(SCAN_SWAP)/udb_block_swapped.v --out $(SCAN_SWAP) | tee $(SCAN_SWAP)/check.log
	grep -q 'scan_out\[0\] never repeats the pattern of scan_in\[0\], it repeats scan_in\[1\]' $(SCAN_SWAP)/check.log
