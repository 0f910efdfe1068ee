# UDB chip, top level
include = "signoff/udb_chip.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/udb_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/udb_chip_shift.sdc"]

# The repaired variant of the routed chip, and its layout with the block,
# the banks, the pads, the seal ring and fill merged in
[files]
synth = "build/udb_chip/synth/udb_chip.v"
def = "$final/6_final.def"
gds = "build/udb_chip/final/udb_chip.gds"

# Pad cells at every corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The hardened block, placed NUM_BLOCKS times
[[macro]]
name = "udb_block"
lef = "$views/udb_block.lef"
gds = "build/udb_block/results/ihp-sg13g2/udb_block/eco/6_final.gds"
lib = { slow = "$views/udb_block_slow.lib", typical = "$views/udb_block_typ.lib", fast = "$views/udb_block_fast.lib" }

# Pad cells, corners, I/O fillers and bond pads are the kit's own, from the
# flow's platform beside its standard cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# Scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "g_block*.u_block/scan_in*" = 0 }
ports = []
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches eight chains after global placement, from gpio[7:0] to gpio[15:8] through a mux on test_mode ahead of each output pad"

# Crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy", "u_mbist.done", "u_regfile.acknowledge_toggle", "u_spi.request_toggle", "u_tap.mbist_start_toggle"]
reason = "toggles of the SPI word handshake and the TAP's MBIST start, and the MBIST status bits that the TAP reads, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["gpio"]
to = ["u_gpio.g_sync[*].u_sync.first_stage"]
gated_by = ["u_tap.instruction", "u_boundary_scan.update_out", "u_boundary_scan.update_enable"]
reason = "each GPIO pin into its own two-stage synchronizer, through the test select in front of the first stage, which test_mode holds on the direct function input in function and on the copy at its test input, which the shift ECO pads with delay cells, in scan test; the pad returns the level on the pin, which EXTEST (an instruction held still) takes from the boundary-scan update stage"

[[crossing]]
scheme = "other"
from = ["u_tap.instruction", "u_boundary_scan.update_out", "u_boundary_scan.update_enable"]
to = ["u_gpio.g_sync[*].u_sync.first_stage"]
reason = "in EXTEST the pad returns the level that the update stage drives, and the GPIO synchronizers take it like any pin level"

[[crossing]]
scheme = "other"
from = ["gpio", "spi_cs_n"]
to = ["u_boundary_scan.cells"]
modes = ["shift"]
reason = "in scan test the boundary-scan cells are scan flops clocked from clk, and the pins are tester inputs timed against clk"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_spi.u_cs_sync.first_stage"]
reason = "the chip select pin into the synchronizer of the port's hold-off counter"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_reset_sync.first_stage", "u_clock_reset.u_reset_sync.second_stage"]
modes = ["func"]
reason = "the chip reset is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.request_toggle", "u_spi.u_acknowledge_sync.first_stage", "u_spi.u_acknowledge_sync.q", "u_tap.mbist_start_toggle"]
reason = "the toggles of the sck and tck domains take the pad reset directly, because neither clock runs during the reset; they are clocked only after the SPI hold-off or a TAP update, long after the release"

[[crossing]]
scheme = "qualified"
from = ["u_spi.request_write", "u_spi.request_address", "u_spi.request_data"]
to = ["u_regfile.access_write", "u_regfile.access_address", "u_regfile.access_data"]
reason = "the request word is held from its toggle until the next request, and the register file takes it only after the synchronized toggle has changed"

[[crossing]]
scheme = "other"
from = ["u_regfile.read_word"]
to = ["u_spi.miso", "u_spi.shift_out"]
reason = "the register file holds the read word from its acknowledge onward, and the SPI port loads it at least seven sck periods after the request, by the frame's timing (interface, SPI register port)"

[[crossing]]
scheme = "other"
from = ["u_mbist.fail"]
to = ["u_tap.status_shift"]
reason = "the fail bits hold still from the end of a run; the host reads them only after the synchronized done and busy bits show the run ended (interface, Memory BIST)"

[[crossing]]
scheme = "other"
from = ["clk", "rst_n", "gpio", "spi_cs_n", "spi_mosi", "spi_sck", "u_control.irq", "u_gpio.g_group[*].g_pad[*].enable_register", "u_gpio.g_group[*].g_pad[*].out_register", "u_spi.miso"]
to = ["u_boundary_scan.cells"]
modes = ["func"]
reason = "boundary-scan capture samples the pins and the core's pad drivers at the pace of tck, as IEEE 1149.1 intends for SAMPLE and EXTEST; a value caught while it changes is a valid sample"

[[crossing]]
scheme = "other"
from = ["u_boundary_scan.update_out", "u_boundary_scan.update_enable", "u_boundary_scan.update_miso", "u_boundary_scan.update_miso_enable"]
to = ["gpio", "spi_miso"]
reason = "in EXTEST the update stage drives the pins, which the tester reads at the pace of tck"

[[crossing]]
scheme = "static"
from = ["u_tap.instruction"]
to = ["gpio", "spi_miso"]
reason = "the instruction changes only in Update-IR, and the pins follow the update stage only while EXTEST stands"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n", "u_spi.frame_release", "u_spi.port_enabled"]
reason = "asynchronous resets of the TAP and of the SPI frame logic: jtag_trst_n acts without tck and is released at least 50 ns before a tck edge, and the frame reset is released only by spi_cs_n falling, at least 24 ns before the first sck edge, while the hold-off registers of the clk domain stand still (interface, Resets and SPI register port)"

# Output pads drive the board
[[timing.macro_pin]]
name = ["g_gpio_pad*.u_pad.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_jtag_tdo.u_cell/pad", "u_pad_irq.u_cell/pad"]
reason = "the pads' Liberty limits of capacitance and slew lie below the 5 to 10 pF board loads that the specification gives; the delay tables of the GPIO pads (sg13g2_IOPadInOut16mA) and of the MISO and TDO pads (sg13g2_IOPadTriOut30mA) end at 10 pF, and those of the irq pad (sg13g2_IOPadOut16mA) at 15 pF"

# Supply feed points: each core supply pad's own strap to the core ring,
# on the pad ring's rail inside the pad (the floorplan log prints them)
[power]
# full load: the workload run's steady window, every block and bank active
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
sources.VDD = [["TopMetal2", 290.00, 774.00], ["TopMetal2", 2328.00, 1863.00], ["TopMetal2", 1584.00, 2328.00], ["TopMetal2", 2068.00, 2328.00], ["TopMetal2", 374.00, 290.00], ["TopMetal2", 2068.00, 290.00]]
sources.VSS = [["TopMetal1", 310.00, 1245.50], ["TopMetal1", 2308.00, 1971.00], ["TopMetal1", 1705.00, 2308.00], ["TopMetal1", 2189.00, 2308.00], ["TopMetal1", 495.00, 310.00], ["TopMetal1", 2189.00, 310.00]]

[vars]
views = "build/udb_block/views"
final = "build/udb_chip/results/ihp-sg13g2/udb_chip/eco"

# The kit's extra rules run on one core and took over 35 minutes on this
# die; sign-off leaves them out as it does at a release of over 10,000 cells
[decks]
extra_rules = false
