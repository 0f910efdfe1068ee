# UDB chip, top level
include = "signoff/udb_chip.limits.toml"
design = "tb/design.json"

[[mode]]
name = "func"
sdc = ["constraints/udb_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/udb_chip_shift.sdc"]

[files]
synth = "build/udb_chip/synth/udb_chip.v"
def = "build/udb_chip/results/ihp-sg13g2/udb_chip/base/6_final.def"
gds = "build/udb_chip/results/ihp-sg13g2/udb_chip/base/6_final.gds"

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
gds = "build/udb_block/results/ihp-sg13g2/udb_block/base/6_final.gds"
lib = { slow = "$views/udb_block_slow.lib", typical = "$views/udb_block_typ.lib", fast = "$views/udb_block_fast.lib" }

[vars]
views = "build/udb_block/views"
