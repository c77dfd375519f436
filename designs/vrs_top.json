{
  "top": "vrs_top",
  "files": [
    "rtl/common/vrs_sync.sv",
    "rtl/common/vrs_reset_sync.sv",
    "rtl/common/vrs_clock_gate.sv",
    "rtl/common/vrs_sram_256x128.sv",
    "rtl/common/vrs_sram_256x32.sv",
    "rtl/common/vrs_regfile_128x64.sv",
    "rtl/slice/vrs_slice_pkg.sv",
    "rtl/slice/vrs_slice_input.sv",
    "rtl/slice/vrs_row_store.sv",
    "rtl/slice/vrs_tap_select.sv",
    "rtl/slice/vrs_fill_lane.sv",
    "rtl/slice/vrs_output_stage.sv",
    "rtl/slice/vrs_slice.sv",
    "rtl/top/vrs_regs.sv",
    "rtl/top/vrs_regs_core.sv",
    "rtl/top/vrs_rate_reader.sv",
    "rtl/top/vrs_launch.sv",
    "rtl/top/vrs_scoreboard.sv",
    "rtl/top/vrs_return.sv",
    "rtl/top/vrs_halo.sv",
    "rtl/top/vrs_wb_station.sv",
    "rtl/top/vrs_scan_ports.sv",
    "rtl/top/vrs_top.sv"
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
      "tb/vrs_model_pkg.sv",
      "tb/vrs_bench_pkg.sv",
      "tb/vrs_ahb_master.sv",
      "tb/vrs_axi_rate_slave.sv",
      "tb/vrs_dispatcher.sv",
      "tb/vrs_wb_sink.sv",
      "tb/vrs_block_checker.sv",
      "tb/vrs_edge_monitor.sv",
      "tb/vrs_tb.sv"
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
  "model": "tb/vrs_model_pkg.sv",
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