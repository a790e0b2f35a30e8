{
  "top": "hre",
  "files": [
    "rtl/hre_pkg.sv",
    "rtl/hre_clock_gate.sv",
    "rtl/hre_clock_mux.sv",
    "rtl/hre_config.sv",
    "rtl/hre_config_axi.sv",
    "rtl/hre_lists.sv",
    "rtl/hre_lists_array.sv",
    "rtl/hre_lists_cell.sv",
    "rtl/hre_lists_count.sv",
    "rtl/hre_lists_first.sv",
    "rtl/hre_lists_queue.sv",
    "rtl/hre_lists_requests.sv",
    "rtl/hre_remap.sv",
    "rtl/hre_sketch.sv",
    "rtl/hre_sketch_channels.sv",
    "rtl/hre_sketch_hash.sv",
    "rtl/hre_sketch_minimum.sv",
    "rtl/hre_sketch_probe.sv",
    "rtl/hre_sram_256x64.sv",
    "rtl/hre_sram_64x256.sv",
    "rtl/hre_swap.sv",
    "rtl/hre_swap_entries.sv",
    "rtl/hre_swap_port.sv",
    "rtl/hre_swap_slot.sv",
    "rtl/hre_swap_staging.sv",
    "rtl/hre_swap_start.sv",
    "rtl/hre_trunk.sv",
    "rtl/hre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hre_tb",
    "files": [
      "tb/hre_model.sv",
      "tb/hre_tb_pkg.sv",
      "tb/hre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=bringup +verilator+rand+reset+2 +verilator+seed+5",
      "+test=axi",
      "+test=swap_collisions",
      "+test=three_hot",
      "+test=lists",
      "+test=reset_restore",
      "+test=table_ways",
      "+test=sketch",
      "+test=forced_moves"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hre_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_remap_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
