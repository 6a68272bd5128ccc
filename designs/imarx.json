{
  "top": "imarx",
  "files": [
    "rtl/imarx_sram_2048x64.v",
    "rtl/imarx_sram_512x64.v",
    "rtl/imarx_sram_64x64.v",
    "rtl/imarx_clock_gate.v",
    "rtl/imarx_sync.v",
    "rtl/imarx_reset_sync.v",
    "rtl/imarx_link_input.v",
    "rtl/imarx_cell_delineation.v",
    "rtl/imarx_ima_frame_tracker.v",
    "rtl/imarx_queue_writer.v",
    "rtl/imarx_bank_port.v",
    "rtl/imarx_partition_regs.v",
    "rtl/imarx_partition.v",
    "rtl/imarx_group_reader.v",
    "rtl/imarx_context_table.v",
    "rtl/imarx_group_fsm.v",
    "rtl/imarx_output_buffer.v",
    "rtl/imarx_ahb_regs.v",
    "rtl/imarx_config_cdc.v",
    "rtl/imarx.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 11.625, "target_ns": 11.625},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "imarx_tb",
    "files": ["tb/imarx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/imarx_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/imarx/setup.tcl", "sdc": ["constraints/imarx_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_cell", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
