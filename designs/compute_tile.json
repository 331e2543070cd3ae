{
  "top": "compute_tile",
  "files": [
    "rtl/quad_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/alu.sv",
    "rtl/register_file.sv",
    "rtl/trigger_unit.sv",
    "rtl/context_loader.sv",
    "rtl/mac_array.sv",
    "rtl/data_memory.sv",
    "rtl/load_store_unit.sv",
    "rtl/tile_config.sv",
    "rtl/link_input_queue.sv",
    "rtl/injection_queue.sv",
    "rtl/link_output.sv",
    "rtl/router.sv",
    "rtl/compute_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "quad_tb",
    "files": [
      "rtl/quad_pkg.sv",
      "rtl/address_generator.sv",
      "rtl/bank_arbiter.sv",
      "rtl/crossbar.sv",
      "rtl/tile_port.sv",
      "rtl/stream_writer.sv",
      "rtl/stream_reader.sv",
      "rtl/memory_config.sv",
      "rtl/memory_tile.sv",
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/clock_divider.sv",
      "rtl/axi_lite_slave.sv",
      "rtl/quad_config.sv",
      "rtl/cfg_bridge.sv",
      "rtl/cfg_stage.sv",
      "rtl/link_monitor.sv",
      "rtl/quad.sv",
      "model/fakeram7_128x64.sv",
      "model/quad_model_pkg.sv",
      "tb/quad_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=links",
      "+test=banks",
      "+test=stream",
      "+test=config",
      "+test=resets",
      "+test=hazards",
      "+test=ordering",
      "+test=link_enable",
      "+test=cfg_once"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/interface.rst",
  "model": "model/quad_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/compute_tile/config.mk",
    "sdc": [
      "constraints/compute_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Design and Implementation of the TRIPS Prototype Chip"
    ]
  }
}