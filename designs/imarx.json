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
    {
      "port": "core_clk",
      "period_ns": 11.625,
      "target_ns": 11.625
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imarx_tb",
    "files": [
      "tb/imarx_tb_pkg.sv",
      "tb/imarx_tb_transmitter.sv",
      "tb/imarx_tb_scoreboard.sv",
      "tb/imarx_tb_ahb_master.sv",
      "tb/imarx_tb_model_replay.sv",
      "tb/imarx_tb_control.sv",
      "tb/imarx_tb_traffic_tests.sv",
      "tb/imarx_tb_failure_tests.sv",
      "tb/imarx_tb_reset_tests.sv",
      "tb/imarx_tb_link_tests.sv",
      "tb/imarx_tb_reader_tests.sv",
      "tb/imarx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_stim.hex",
      "tests/cases/model_expect.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=model +seed=2",
      "+test=order +seed=3",
      "+test=groups +seed=4",
      "+test=groups +seed=11",
      "+test=failure +seed=5",
      "+test=overflow +seed=6",
      "+test=bridge +seed=7",
      "+test=resets +seed=8",
      "+test=minreset +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=minreset +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=links +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/imarx_model.py",
  "macros": [
    "imarx_partition",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/imarx/setup.tcl",
    "sdc": [
      "constraints/imarx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
