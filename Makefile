# UDB array chip

include tools/flow.mk

.PHONY: all test signoff signoff-levels handoff own-checks extract-block update-views check-tm2 check-antenna check-antenna-bad check-clock-slew check-clock-tree check-clock-tree-bad check-flat-timing pin-margins check-power doc-power check-utilization check-pinout check-pinout-bad check-correlation probe-refpin-crpr bsdl check-bsdl check-jtag-gates check-jtag-gates-bad check-correlation-bad test-gpio-select test-gpio-select-bad test-blocks synth-block place-block cts-block route-block eco-block timing-block views-block early-block check-floorplan-block check-floorplan-bad
all: place-block

# Block sources and results
# The design file lists the block's sources once it exists.
BLOCK_RTL = $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/udb_block.json"))["files"]))' 2>/dev/null),rtl/lib/udb_clock_gate.sv $(sort $(wildcard rtl/block/*.sv)))
BLOCK_SDC = constraints/udb_block_func.sdc
BLOCK_SHIFT_SDC = constraints/udb_block_shift.sdc
BLOCK_RESULTS = $(call orfs_results,udb_block)

$(eval $(call synthesis_rule,udb_block,$(BLOCK_RTL),$(BLOCK_SDC)))

synth-block: $(BUILD)/udb_block/synth/udb_block.v

$(BLOCK_RESULTS)/1_2_yosys.v: $(BUILD)/udb_block/synth/udb_block.v $(BLOCK_SDC)
	$(call orfs_start,udb_block,$(BLOCK_SDC))

# Layout stages
# place-block starts again from the present RTL. The later targets go on
# from the layout that stands.
place-block: $(BLOCK_RESULTS)/1_2_yosys.v
	$(call orfs,udb_block,flow/block,place)
	$(call orfs_def,udb_block,3_place)
	$(call layout_picture,$(BLOCK_RESULTS)/3_place.def,runs/udb_block_placed.png)

cts-block:
	$(call orfs,udb_block,flow/block,cts)
	$(call orfs_def,udb_block,4_cts)

route-block:
	$(call orfs,udb_block,flow/block,finish)
	$(call orfs_def,udb_block,6_final)
	$(MAKE) extract-block

extract-block:
	$(call extract_corners,$(BLOCK_RESULTS),6_final)
	$(call layout_picture,$(BLOCK_RESULTS)/6_final.def,runs/udb_block_routed.png)

# Repair of the routed block
# The ECO variant starts from the routed block and is the one that the
# views and the sign-off take.
BLOCK_FINAL = $(call orfs_variant_results,udb_block,eco)

eco-block:
	$(call orfs_eco,udb_block,flow/block,eco,flow/block/eco.tcl)
	$(call layout_picture,$(BLOCK_FINAL)/6_final.def,runs/udb_block_routed.png)

# Timing reports of the placed, routed and repaired block
timing-block:
	$(call layout_timing,udb_block,flow/block,3_place,slow,$(BLOCK_SDC))
	$(call layout_timing,udb_block,flow/block,6_final,slow,$(BLOCK_SDC))
	$(call layout_timing,udb_block,flow/block,6_final,fast,$(BLOCK_SDC))
	$(call layout_timing,udb_block,flow/block,6_final,slow,$(BLOCK_SDC),$(BLOCK_FINAL))
	$(call layout_timing,udb_block,flow/block,6_final,fast,$(BLOCK_SDC),$(BLOCK_FINAL))
	$(call layout_timing,udb_block,flow/block,6_final,slow,$(BLOCK_SHIFT_SDC),$(BLOCK_FINAL))
	$(call layout_timing,udb_block,flow/block,6_final,fast,$(BLOCK_SHIFT_SDC),$(BLOCK_FINAL))

# Timing views for the chip, one corner to a session
views-block:
	$(call orfs_views,udb_block,flow/block,slow,$(BLOCK_FINAL))
	$(call orfs_views,udb_block,flow/block,typ,$(BLOCK_FINAL))
	$(call orfs_views,udb_block,flow/block,fast,$(BLOCK_FINAL))

# Copy the block's views into the committed hand-off views
update-views:
	mkdir -p views/udb_block
	cp $(BUILD)/udb_block/views/udb_block.lef $(BUILD)/udb_block/views/udb_block_slow.lib \
		$(BUILD)/udb_block/views/udb_block_typ.lib $(BUILD)/udb_block/views/udb_block_fast.lib views/udb_block/

# Sign-off of the constraints on the placed block
# A placed block that stands is judged as it is, and one is placed only if
# none stands, so the check leaves a routed block in place.
$(BLOCK_RESULTS)/3_place.def:
	$(MAKE) place-block

early-block: $(BLOCK_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/udb_block.toml --early $(BLOCK_RESULTS)/3_place.def --out $(BUILD)/signoff_early_block

# Floorplan and scan targets of the placed block
FLOORPLAN_CHECK = $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl
BLOCK_CHECK_ENV = LEVEL=block LEFS="$(TECH_LEF) $(STDCELL_LEF)" EXPECT_SCAN=1 \
	SCAN_IN_PATTERN='scan_in*' SCAN_OUT_PATTERN='scan_out*' TOP_LAYER=Metal4

check-floorplan-block: $(BLOCK_RESULTS)/3_place.def
	$(BLOCK_CHECK_ENV) DEF=$< $(FLOORPLAN_CHECK)

# Show that the check fails on a block with a pin on the wrong edge and a
# cut chain
check-floorplan-bad: $(BLOCK_RESULTS)/3_place.def
	mkdir -p $(BUILD)/checks
	DEF=$< LEFS="$(TECH_LEF) $(STDCELL_LEF)" BAD_DEF=$(BUILD)/checks/floorplan_bad.def \
		$(OPENROAD) -exit -no_splash -no_init tests/cases/make_floorplan_bad.tcl
	! $(BLOCK_CHECK_ENV) DEF=$(BUILD)/checks/floorplan_bad.def $(FLOORPLAN_CHECK)

# Chip level
-include flow/chip/chip.mk

# Floorplan targets of the placed chip
# The chip's chains pass through the pads and the blocks, so the scan flush
# simulation checks them there.
CHIP_CHECK_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(CHIP_MACRO_LEFS)

check-floorplan-chip: $(CHIP_RESULTS)/3_place.def
	LEVEL=chip LEFS="$(CHIP_CHECK_LEFS)" EXPECT_SCAN=0 SCAN_IN_PATTERN='' SCAN_OUT_PATTERN='' \
		TOP_LAYER=Metal5 DEF=$< $(FLOORPLAN_CHECK)

# Utilization of both levels over the placed chip's core
check-utilization-placed: $(CHIP_RESULTS)/3_place.def
	CHECK_CHIP_DEF=$< CHECK_BLOCK_DEF=$(BLOCK_FINAL)/6_final.def \
		$(OPENROAD) -no_splash -exit scripts/check_utilization.tcl

# Whole sign-off
# Both levels are rebuilt to GDS with their ECOs, signed off by the
# command, block first, and then held to the project's own checks. A
# failed sign-off or own check still leaves the other checks run and the
# power report and the hand-off written, and fails the target at the end. The chip's steps name the block's built
# views outright: make picks the views when it reads flow/chip/chip.mk and
# hands its choice down to every sub-make, and at the start of a clean run
# that choice is the floorplan abstract (a clean build's chip then lost the
# grid at every block and a scan chain's head).
PYTHON_EXE ?= python3

signoff:
	$(MAKE) place-block cts-block route-block eco-block views-block timing-block
	test -f $(BUILD)/udb_block/views/udb_block.lef
	$(MAKE) signoff-levels CHIP_BLOCK_VIEWS=$(abspath $(BUILD)/udb_block/views)

signoff-levels:
	$(MAKE) place-chip cts-chip route-chip eco-chip gds-chip
	status=0; \
	$(SIGNOFF) run signoff/udb_block.toml || { status=1; echo "FAIL: the block's sign-off"; }; \
	$(SIGNOFF) run signoff/udb_chip.toml || { status=1; echo "FAIL: the chip's sign-off"; }; \
	$(MAKE) -k own-checks || { status=1; echo "FAIL: own checks, listed above"; }; \
	$(MAKE) doc-power POWER_REPORT_OPTIONS="--reuse --run signoff --commit $$(git rev-parse --short HEAD)" && \
	$(MAKE) handoff && exit $$status

# Hand-off views of both levels, gathered from their final layouts
# Each corner's SPEF is the flow's extraction at sign-off's RC corner, the
# typical one at nominal RC.
HANDOFF = $(BUILD)/handoff

handoff: views-chip
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/udb_block $(HANDOFF)/udb_chip
	cp $(BLOCK_FINAL)/6_final.gds $(HANDOFF)/udb_block/udb_block.gds
	cp $(BLOCK_FINAL)/6_final.v $(HANDOFF)/udb_block/udb_block.v
	$(foreach corner,slow typ fast,cp $(BLOCK_FINAL)/6_final_$(if $(filter typ,$(corner)),nominal,$(corner)).spef $(HANDOFF)/udb_block/udb_block_$(corner).spef && ) true
	cp $(BUILD)/udb_block/views/udb_block.lef $(BUILD)/udb_block/views/udb_block_*.lib $(HANDOFF)/udb_block/
	cp constraints/udb_block_func.sdc constraints/udb_block_shift.sdc $(HANDOFF)/udb_block/
	cp $(BUILD)/udb_chip/final/udb_chip.gds $(HANDOFF)/udb_chip/udb_chip.gds
	cp $(CHIP_FINAL)/6_final.v $(HANDOFF)/udb_chip/udb_chip.v
	$(foreach corner,slow typ fast,cp $(CHIP_FINAL)/6_final_$(if $(filter typ,$(corner)),nominal,$(corner)).spef $(HANDOFF)/udb_chip/udb_chip_$(corner).spef && ) true
	cp $(BUILD)/udb_chip/views/udb_chip.lef $(BUILD)/udb_chip/views/udb_chip_*.lib $(HANDOFF)/udb_chip/
	cp constraints/udb_chip_func.sdc constraints/udb_chip_shift.sdc $(HANDOFF)/udb_chip/
	ls -l $(HANDOFF)/udb_block $(HANDOFF)/udb_chip

# The project's own checks on the signed-off layouts
own-checks: scan-flush-block scan-flush-chip check-tm2 check-antenna check-clock-slew check-clock-tree check-flat-timing check-power check-utilization check-pinout check-correlation check-bsdl check-jtag-gates

check-tm2:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(BUILD)/udb_chip/final/udb_chip.gds

# Antenna ratios in the GDS of both levels
# The chip's GDS holds the blocks, so nets across their edges are judged
# there. About half an hour for the chip.
ANTENNA_CHECK = $(PYTHON_EXE) scripts/check_antenna.py
ANTENNA_THREADS ?= 4

check-antenna:
	$(ANTENNA_CHECK) $(BLOCK_FINAL)/6_final.gds --top udb_block --out $(BUILD)/checks/antenna --threads $(ANTENNA_THREADS); \
	block=$$?; \
	$(ANTENNA_CHECK) $(BUILD)/udb_chip/final/udb_chip.gds --top udb_chip --out $(BUILD)/checks/antenna --threads $(ANTENNA_THREADS) && exit $$block

# Show that the check fails on an inverter whose input carries a large
# Metal2 plate, with no diode and with a diode joined only on Metal3
ANTENNA_CASES = $(BUILD)/checks/antenna_cases

check-antenna-bad:
	$(PYTHON_EXE) tests/cases/make_antenna_bad.py --cells $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --out $(ANTENNA_CASES)
	$(ANTENNA_CHECK) $(ANTENNA_CASES)/antenna_good.gds --top antenna_good --out $(ANTENNA_CASES) --threads 1
	for name in antenna_bad antenna_late_diode; do \
		! $(ANTENNA_CHECK) $(ANTENNA_CASES)/$$name.gds --top $$name --out $(ANTENNA_CASES) --threads 1 --limit 2 | tee $(ANTENNA_CASES)/$$name.check || exit 1; \
		grep -q "FAIL: 12 antenna violations in $$name" $(ANTENNA_CASES)/$$name.check || exit 1; \
	done

check-clock-slew:
	sta -no_splash -exit scripts/check_clock_slew.tcl

check-clock-tree:
	sta -no_splash -exit scripts/clock_tree.tcl

# Show that the check fails on a skew budget tighter than the blocks' trees
# The last line sees that a block's own figure failed, not a missing input.
CLOCK_TREE_BAD = $(BUILD)/checks/clock_tree_bad

check-clock-tree-bad:
	mkdir -p $(CLOCK_TREE_BAD)
	! CHECK_CLOCK_BUDGET=tests/cases/clock_tree_tight.budget CHECK_MODES=func CHECK_CORNERS=slow CHECK_OUT=$(CLOCK_TREE_BAD) \
		sta -no_splash -exit scripts/clock_tree.tcl | tee $(CLOCK_TREE_BAD)/clock_tree.log
	grep 'FAIL: func/slow: skew of block 0 ' $(CLOCK_TREE_BAD)/clock_tree.log

check-flat-timing:
	sta -no_splash -exit scripts/flat_timing.tcl

# Worst paths through each pin of the chip, for the integration notes
pin-margins:
	for corner in slow fast; do for through in 0 1; do \
		CHECK_SCENE_CORNER=$$corner CHECK_PIN_THROUGH=$$through sta -no_splash -exit scripts/pin_margins.tcl || exit 1; \
	done; done

check-power:
	$(PYTHON_EXE) scripts/power_workloads.py

# Power report of the final layouts, written to doc/power.rst
# POWER_REPORT_OPTIONS can name the run and the layouts' commit (--run,
# --commit) and reuse the activity of check-power (--reuse).
doc-power:
	$(PYTHON_EXE) scripts/power_workloads.py --report doc/power.rst $(POWER_REPORT_OPTIONS)

check-utilization:
	$(OPENROAD) -no_splash -exit scripts/check_utilization.tcl

# Flow against sign-off slack at the ten worst endpoints of each mode and
# corner, at both levels
CORRELATION = $(PYTHON_EXE) scripts/correlate_timing.py

check-correlation:
	mkdir -p $(BUILD)/checks
	$(CORRELATION) --flow $(BUILD)/udb_block/timing --signoff $(BUILD)/signoff/udb_block/timing --out $(BUILD)/checks/correlation_udb_block.txt; \
	block=$$?; \
	$(CORRELATION) --flow $(BUILD)/udb_chip/timing --signoff $(BUILD)/signoff/udb_chip/timing --out $(BUILD)/checks/correlation_udb_chip.txt && exit $$block

# Show that the check fails where the flow reads one endpoint 50 ps apart
check-correlation-bad:
	$(PYTHON_EXE) tests/cases/make_correlation_shift.py $(BUILD)/udb_chip/timing $(BUILD)/checks/correlation_shift 0.05
	! $(CORRELATION) --flow $(BUILD)/checks/correlation_shift --signoff $(BUILD)/signoff/udb_chip/timing --out $(BUILD)/checks/correlation_shift.txt

# Probe of the block's chain-port difference (Flow against sign-off, in the
# record of correlation): a five-register netlist with port budgets from a
# reference register, timed in sign-off's timer and in the flow's timer
probe-refpin-crpr:
	mkdir -p $(BUILD)/checks/refpin_crpr
	PROBE_LIB=$(STDCELL_SLOW_LIB) PROBE_NETLIST=tests/cases/refpin_crpr.v sta -no_splash -exit scripts/refpin_crpr.tcl > $(BUILD)/checks/refpin_crpr/sta.txt 2>&1
	PROBE_LIB=$(STDCELL_SLOW_LIB) PROBE_NETLIST=tests/cases/refpin_crpr.v laypnr -exit scripts/refpin_crpr.tcl > $(BUILD)/checks/refpin_crpr/laypnr.txt 2>&1
	$(PYTHON_EXE) scripts/refpin_crpr.py $(BUILD)/checks/refpin_crpr/sta.txt $(BUILD)/checks/refpin_crpr/laypnr.txt > $(BUILD)/checks/refpin_crpr/table.txt
	cat $(BUILD)/checks/refpin_crpr/table.txt

# Pinout table of the integration notes against the pads of the final layout
PINOUT_DEF ?= $(CHIP_FINAL)/6_final.def
PINOUT_CHECK = $(PYTHON_EXE) scripts/check_pinout.py --def $(PINOUT_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef

check-pinout:
	$(PINOUT_CHECK) doc/integration.rst

# Show that the check fails on a table with the rows of spi_sck and
# spi_miso swapped
PINOUT_SWAP = $(BUILD)/checks/pinout_swap

check-pinout-bad:
	mkdir -p $(PINOUT_SWAP)
	$(PYTHON_EXE) tests/cases/make_pinout_swap.py doc/integration.rst $(PINOUT_SWAP)/integration.rst
	! $(PINOUT_CHECK) $(PINOUT_SWAP)/integration.rst | tee $(PINOUT_SWAP)/check.log
	grep -q 'DIFF spi_miso: table south 4' $(PINOUT_SWAP)/check.log
	grep -q 'DIFF spi_sck: table south 5' $(PINOUT_SWAP)/check.log

# GPIO test select bench
# The bench forces one pin of each select apart from the pad and checks that
# the first synchronizer stage takes A1 in test mode and A0 in function mode.
# It needs Verilator, which keeps a forced input pin apart from its net.
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GPIO_SELECT_RTL = rtl/lib/udb_clock_gate.sv rtl/lib/udb_sync2.sv rtl/chip/udb_config_port.sv rtl/chip/udb_gpio.sv
GPIO_SELECT_WRAPPER ?= rtl/lib/udb_test_select.sv
GPIO_SELECT_OUT ?= $(BUILD)/gpio_select

test-gpio-select:
	@mkdir -p $(GPIO_SELECT_OUT)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--Mdir $(GPIO_SELECT_OUT)/obj --top-module udb_gpio_select_tb -o bench \
		$(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
		$(GPIO_SELECT_WRAPPER) $(GPIO_SELECT_RTL) tb/udb_gpio_select_tb.sv > $(GPIO_SELECT_OUT)/build.log 2>&1 \
		|| { tail -n 20 $(GPIO_SELECT_OUT)/build.log; exit 1; }
	$(GPIO_SELECT_OUT)/obj/bench 2>&1 | tee $(GPIO_SELECT_OUT)/run.log
	grep -qx 'BENCH PASS' $(GPIO_SELECT_OUT)/run.log

# Show that the bench fails on a select whose test_mode sense is turned over
test-gpio-select-bad:
	! $(MAKE) test-gpio-select GPIO_SELECT_WRAPPER=tests/cases/udb_test_select_inverted.sv GPIO_SELECT_OUT=$(BUILD)/gpio_select_bad
	grep -q 'Error.*gpio_select' $(BUILD)/gpio_select_bad/run.log

# Full load at six and seven blocks
# The bench is built for each count in BLOCK_COUNTS and runs the workload
# with all eight of its rounds that start every stream on one bank (sign-off
# runs three) and the round in which each block's copy starts at its first
# byte (sign-off runs none). The testbench's C++ is
# compiled without optimization, because at -O1 its largest file alone takes
# the compiler about six minutes. The counts can run side by side with
# make -j 2 and BLOCKS_JOBS=1.
BLOCK_COUNTS ?= 6 7
BLOCKS_OUT ?= $(BUILD)/blocks
BLOCKS_JOBS ?= 3
BLOCKS_CXX_OPTIONS ?= OPT_FAST=-O0 OPT_GLOBAL=-O1
BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

test-blocks:
	$(MAKE) -k $(addprefix test-blocks-,$(BLOCK_COUNTS))

test-blocks-%:
	@mkdir -p $(BLOCKS_OUT)/$*
	@echo "building the bench at $* blocks"
	@verilator --binary --timing -j $(BLOCKS_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ASSIGNIN \
		-Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-LATCH --timescale 1ns/1ps +define+FUNCTIONAL +define+CHIP_NUM_BLOCKS=$* \
		-MAKEFLAGS "$(BLOCKS_CXX_OPTIONS)" --top-module udb_chip_tb --Mdir $(BLOCKS_OUT)/$*/obj -o bench \
		$(BENCH_MODELS) $(BENCH_SOURCES) > $(BLOCKS_OUT)/$*/build.log 2>&1 || { tail -n 20 $(BLOCKS_OUT)/$*/build.log; exit 1; }
	@echo "running the workload at $* blocks"
	@$(BLOCKS_OUT)/$*/obj/bench +test=workload +one_bank_all +period_ns=7.5 2>&1 | tee $(BLOCKS_OUT)/$*/run.log \
		| sed -n 's/^FIGURE \(stream_.*\)/$* blocks: \1/p; s/^\[one_bank\] \(length [0-9]*:.*\)/$* blocks: \1/p; s/^\[first_byte\] \(pattern loop.*\): starting.*/$* blocks: copies from the first byte, \1:/p; s/^\[first_byte\] \(FIFO flags.*\)/$* blocks:   \1/p; s/^BENCH/$* blocks: BENCH/p'
	@grep -qx 'BENCH PASS' $(BLOCKS_OUT)/$*/run.log || { echo "FAIL: the workload at $* blocks, see $(BLOCKS_OUT)/$*/run.log"; exit 1; }

# BSDL description of the chip, written from the RTL by scripts/bsdl.py
# check-bsdl fails when the committed copy differs from what it writes.
BSDL = doc/udb_chip.bsd

bsdl:
	$(PYTHON_EXE) scripts/bsdl.py --out $(BSDL)

check-bsdl:
	$(PYTHON_EXE) scripts/bsdl.py --check $(BSDL)

# JTAG on the final chip netlist through its pins, in the order of the BSDL
# IDCODE, BYPASS, SAMPLE, PRELOAD, EXTEST and MBIST of every bank through
# the TAP, on the routed netlists of both levels and the kit's bank models.
JTAG_THREADS ?= 2
JTAG_CHIP_NETLIST ?= $(CHIP_FINAL)/6_final.v
JTAG_BLOCK_NETLIST ?= $(BLOCK_FINAL)/6_final.v
JTAG_GATES = $(PYTHON_EXE) scripts/jtag_gates.py --threads $(JTAG_THREADS) --build $(BUILD)/checks/jtag_gates \
	--chip-netlist $(JTAG_CHIP_NETLIST) --block-netlist $(JTAG_BLOCK_NETLIST)

check-jtag-gates:
	$(JTAG_GATES) --bsdl $(BSDL) --out $(BUILD)/checks/jtag_gates

# Show that the bench fails on a description with two cells swapped, the
# input cells of gpio[5] and gpio[4]
JTAG_SWAP = $(BUILD)/checks/jtag_gates_swap

check-jtag-gates-bad:
	mkdir -p $(JTAG_SWAP)
	$(PYTHON_EXE) tests/cases/make_bsdl_swap.py $(BSDL) $(JTAG_SWAP)/udb_chip_swapped.bsd
	! $(JTAG_GATES) --bsdl $(JTAG_SWAP)/udb_chip_swapped.bsd --out $(JTAG_SWAP) | tee $(JTAG_SWAP)/check.log
	grep -q 'DR bit 90 read .*cell 90 (gpio(4) input)' $(JTAG_SWAP)/check.log

# Test command of the README, which CI runs
# The block's views come from its routed and repaired layout, and the chip
# is taken through placement on them.
test:
	$(SIGNOFF) run signoff/udb_block.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/test/block
	$(SIGNOFF) run signoff/udb_chip.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/test/chip
	$(MAKE) test-gpio-select check-antenna-bad
	$(MAKE) -j 2 test-blocks BLOCKS_JOBS=2
	$(MAKE) place-block check-floorplan-block early-block eqcheck-block
	$(MAKE) cts-block route-block eco-block views-block
	$(MAKE) place-chip check-floorplan-chip check-utilization-placed early-chip eqcheck-chip

-include scripts/scan.mk
-include tools/eqcheck.mk
