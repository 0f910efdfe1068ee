# UDB array chip, top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 20600

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "sck"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["func", "shift"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
against = "pin"
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
against = "pin"
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
against = "pin"
output_ns = [0.0, 14.0]
load_ff = 5000

[[timing.port]]
name = "jtag_tms"
modes = ["func"]
against = "pin"
input_ns = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "jtag_tdi"
modes = ["func"]
against = "pin"
input_ns = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "jtag_tdo"
modes = ["func"]
against = "pin"
output_ns = [0.0, 35.0]
load_ff = 10000

[[timing.port]]
name = "gpio*"
modes = ["func"]
against = "pin"
output_ns = [0.0, -4.5]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10000

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_stream_underruns"
max = 0

[[goal]]
figure = "stream_bytes_per_block"
value = "bench_stream_bytes_per_cycle / bench_stream_blocks"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 6860000
