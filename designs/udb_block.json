{
  "top": "udb_block",
  "files": [
    "rtl/lib/udb_clock_gate.sv",
    "rtl/block/udb_alu.sv",
    "rtl/block/udb_block.sv",
    "rtl/block/udb_block_config.sv",
    "rtl/block/udb_comparator.sv",
    "rtl/block/udb_config_word.sv",
    "rtl/block/udb_datapath.sv",
    "rtl/block/udb_dynamic_ram.sv",
    "rtl/block/udb_fifo.sv",
    "rtl/block/udb_instruction_register.sv",
    "rtl/block/udb_pal.sv",
    "rtl/block/udb_up_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "udb_chip_tb",
    "files": [
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
      "rtl/lib/udb_clock_mux.sv",
      "rtl/lib/udb_pad_in.sv",
      "rtl/lib/udb_pad_inout.sv",
      "rtl/lib/udb_pad_iovdd.sv",
      "rtl/lib/udb_pad_iovss.sv",
      "rtl/lib/udb_pad_out.sv",
      "rtl/lib/udb_pad_tri.sv",
      "rtl/lib/udb_pad_vdd.sv",
      "rtl/lib/udb_pad_vss.sv",
      "rtl/lib/udb_reset_sync.sv",
      "rtl/lib/udb_sync2.sv",
      "rtl/lib/udb_test_select.sv",
      "rtl/engine/udb_bank.sv",
      "rtl/engine/udb_bank_arbiter.sv",
      "rtl/engine/udb_block_link.sv",
      "rtl/engine/udb_engine.sv",
      "rtl/engine/udb_engine_config.sv",
      "rtl/engine/udb_select.sv",
      "rtl/engine/udb_stream.sv",
      "rtl/chip/udb_boundary_scan.sv",
      "rtl/chip/udb_channel.sv",
      "rtl/chip/udb_chip.sv",
      "rtl/chip/udb_clock_reset.sv",
      "rtl/chip/udb_config_port.sv",
      "rtl/chip/udb_control.sv",
      "rtl/chip/udb_gpio.sv",
      "rtl/chip/udb_mbist.sv",
      "rtl/chip/udb_regfile.sv",
      "rtl/chip/udb_spi.sv",
      "rtl/chip/udb_tap.sv",
      "tb/udb_block_model.sv",
      "tb/udb_fabric_model.sv",
      "tb/udb_engine_model.sv",
      "tb/udb_spi_peer.sv",
      "tb/udb_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_block[0].u_block",
    "plusargs": [
      "+test=workload",
      "+test=two_blocks",
      "+test=idle",
      "+test=chain",
      "+test=gpio_latency",
      "+test=spi",
      "+test=jtag",
      "+test=resets",
      "+test=random +seed=1",
      "+test=circular",
      "+test=tearing",
      "+test=disable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/udb_block_model.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/block/config.mk",
    "sdc": [
      "constraints/udb_block_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
