{
  "top": "vrs_top",
  "files": [
    "build/eco/src/rtl/common/vrs_sync.sv",
    "build/eco/src/rtl/common/vrs_reset_sync.sv",
    "build/eco/src/rtl/common/vrs_clock_gate.sv",
    "build/eco/src/rtl/common/vrs_sram_256x128.sv",
    "build/eco/src/rtl/common/vrs_sram_256x32.sv",
    "build/eco/src/rtl/common/vrs_regfile_128x64.sv",
    "build/eco/src/rtl/slice/vrs_slice_pkg.sv",
    "build/eco/src/rtl/slice/vrs_slice_input.sv",
    "build/eco/src/rtl/slice/vrs_row_store.sv",
    "build/eco/src/rtl/slice/vrs_tap_select.sv",
    "build/eco/src/rtl/slice/vrs_fill_lane.sv",
    "build/eco/src/rtl/slice/vrs_output_stage.sv",
    "build/eco/src/rtl/slice/vrs_slice.sv",
    "build/eco/src/rtl/top/vrs_regs.sv",
    "build/eco/src/rtl/top/vrs_regs_core.sv",
    "build/eco/src/rtl/top/vrs_rate_reader.sv",
    "build/eco/src/rtl/top/vrs_launch.sv",
    "build/eco/src/rtl/top/vrs_scoreboard.sv",
    "build/eco/src/rtl/top/vrs_return.sv",
    "build/eco/src/rtl/top/vrs_halo.sv",
    "build/eco/src/rtl/top/vrs_wb_station.sv",
    "build/eco/src/rtl/top/vrs_scan_ports.sv",
    "build/eco/src/rtl/top/vrs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vrs_tb",
    "files": [
      "build/eco/src/tb/vrs_model_pkg.sv",
      "build/eco/src/tb/vrs_bench_pkg.sv",
      "build/eco/src/tb/vrs_ahb_master.sv",
      "build/eco/src/tb/vrs_axi_rate_slave.sv",
      "build/eco/src/tb/vrs_dispatcher.sv",
      "build/eco/src/tb/vrs_wb_sink.sv",
      "build/eco/src/tb/vrs_block_checker.sv",
      "build/eco/src/tb/vrs_edge_monitor.sv",
      "build/eco/src/tb/vrs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=edges +seed=3",
      "+test=wide +seed=4",
      "+test=right_first +seed=5",
      "+test=slots32 +seed=6",
      "+test=narrow +seed=7",
      "+test=tall +seed=8",
      "+test=rate_1x4 +seed=9",
      "+test=resets +seed=10",
      "+test=registers +seed=11",
      "+test=errors +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/vrs_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "vrs_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vrs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
