// ============================================================================
// vrs_tb.f    testbench file list, RTL files added by the flow
// ============================================================================

tb/vrs_model_pkg.sv
tb/vrs_bench_pkg.sv
tb/vrs_ahb_master.sv
tb/vrs_axi_rate_slave.sv
tb/vrs_dispatcher.sv
tb/vrs_wb_sink.sv
tb/vrs_block_checker.sv
tb/vrs_edge_monitor.sv
tb/vrs_tb.sv
