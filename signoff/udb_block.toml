# UDB block, hardened level
include = "signoff/udb_block.limits.toml"
design = "designs/udb_block.json"

[[mode]]
name = "func"
sdc = ["constraints/udb_block_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/udb_block_shift.sdc"]

[files]
synth = "build/udb_block/synth/udb_block.v"
def = "build/udb_block/results/ihp-sg13g2/udb_block/eco/6_final.def"
gds = "build/udb_block/results/ihp-sg13g2/udb_block/eco/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches both chains after global placement"

# Port budgets, as the constraints derive them
[[timing.port]]
name = "*"
input_ns = [0.0, 1.75]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "msb_carry_out"
modes = ["func"]
output_ns = [0.0, 4.85]

[[timing.port]]
name = "*_shift_*"
modes = ["func"]
input_ns = [0.0, 1.95]
output_ns = [0.0, 4.65]

[[timing.port]]
name = "lsb_zero_in"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "lsb_eq*"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "lsb_lt*"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 5.75]

[[timing.port]]
name = "xfr_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 5.75]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 5.75]

[[timing.port]]
name = "chn_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 5.75]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 5.75]

# Pad cells at every corner, for the chip testbench that tests the block
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Power and IR drop at full load: the workload run's steady window, with
# every block and bank active
[power]
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# The committed hand-off views (make update-views copies them from a build)
[[rebuilt]]
committed = "views/udb_block/udb_block.lef"
built = "build/udb_block/views/udb_block.lef"

[[rebuilt]]
committed = "views/udb_block/udb_block_*.lib"
built = "build/udb_block/views/udb_block_*.lib"
