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
def = "build/udb_block/results/ihp-sg13g2/udb_block/base/6_final.def"
gds = "build/udb_block/results/ihp-sg13g2/udb_block/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches both chains after global placement"

# Port budgets, as the constraints derive them
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 4.85]
driver = "sg13g2_buf_4"
load_ff = 15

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
