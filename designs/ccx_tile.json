{
  "top": "ccx_tile",
  "files": [
    "rtl/ccx_pkg.sv",
    "rtl/ccx_clock_gate.sv",
    "rtl/ccx_sram_256x64.sv",
    "rtl/ccx_sram_256x128.sv",
    "rtl/ccx_sram_64x21.sv",
    "rtl/ccx_regfile_128x64.sv",
    "rtl/ccx_alu.sv",
    "rtl/ccx_decode.sv",
    "rtl/ccx_predecode.sv",
    "rtl/ccx_execute.sv",
    "rtl/ccx_fetch.sv",
    "rtl/ccx_regfile.sv",
    "rtl/ccx_request_queue.sv",
    "rtl/ccx_return_buffer.sv",
    "rtl/ccx_thread_select.sv",
    "rtl/ccx_thread_state.sv",
    "rtl/ccx_writeback.sv",
    "rtl/ccx_cluster_config.sv",
    "rtl/ccx_cluster_events.sv",
    "rtl/ccx_cluster.sv",
    "rtl/ccx_bank_input_queue.sv",
    "rtl/ccx_bank_miss_buffer.sv",
    "rtl/ccx_bank_return_queue.sv",
    "rtl/ccx_bank.sv",
    "rtl/ccx_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "tile_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ccx_tb",
    "files": [
      "rtl/ccx_reset_sync.sv",
      "rtl/ccx_sync.sv",
      "rtl/ccx_fifo.sv",
      "rtl/ccx_async_fifo.sv",
      "rtl/ccx_axi_master.sv",
      "rtl/ccx_credit_buffer.sv",
      "rtl/ccx_rr_arbiter.sv",
      "rtl/ccx_xbar.sv",
      "rtl/ccx_linefill.sv",
      "rtl/ccx_reset_ctrl.sv",
      "rtl/ccx_router_port.sv",
      "rtl/ccx_top.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=compute",
      "+test=workload",
      "+test=misses",
      "+test=remote",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=config",
      "+test=faults",
      "+test=stress",
      "+test=model",
      "+test=stress +case=misses",
      "+test=stress +case=faults"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ccx_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x21",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ccx_tile/config.mk",
    "sdc": [
      "constraints/ccx_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The MIT Multi-ALU Processor"
    ]
  }
}
