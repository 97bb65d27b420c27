{
  "top": "wgs_bank",
  "files": [
    "rtl/common/wgs_sram_256x128.v",
    "rtl/common/wgs_sram_128x64.v",
    "rtl/common/wgs_clock_gate.v",
    "rtl/bank/wgs_bank_event.v",
    "rtl/bank/wgs_bank_registers.v",
    "rtl/bank/wgs_record_store.v",
    "rtl/bank/wgs_node_update.v",
    "rtl/bank/wgs_key_builder.v",
    "rtl/bank/wgs_key_store.v",
    "rtl/bank/wgs_group_compare.v",
    "rtl/bank/wgs_group_winners.v",
    "rtl/bank/wgs_winner_tree.v",
    "rtl/bank/wgs_bank.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wgs_tb",
    "files": [
      "rtl/common/wgs_sram_256x64.v",
      "rtl/dispatch/wgs_descriptor_queue.v",
      "rtl/dispatch/wgs_packet_builder.v",
      "rtl/dispatch/wgs_inflight_table.v",
      "rtl/dispatch/wgs_launch_port.v",
      "rtl/dispatch/wgs_completion_port.v",
      "rtl/dispatch/wgs_completion_engine.v",
      "rtl/dispatch/wgs_dispatch_registers.v",
      "rtl/dispatch/wgs_dispatch.v",
      "rtl/top/wgs_top_fifo.v",
      "rtl/top/wgs_reset.v",
      "rtl/top/wgs_pressure.v",
      "rtl/top/wgs_command.v",
      "rtl/top/wgs_event_arbiter.v",
      "rtl/top/wgs_event_router.v",
      "rtl/top/wgs_final_compare.v",
      "rtl/top/wgs_descriptor_path.v",
      "rtl/top/wgs_top.v",
      "model/wgs_model_pkg.sv",
      "tb/wgs_tb_pkg.sv",
      "tb/wgs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=relaunch +seed=1",
      "+test=reset +seed=1",
      "+test=completion +seed=1",
      "+test=race +seed=1",
      "+test=pressure +seed=1",
      "+test=saturate +seed=1",
      "+test=burst +seed=1",
      "+test=inflight +seed=1",
      "+test=sweep +seed=1",
      "+test=return +seed=1",
      "+test=waiting +seed=1 +then=park"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "model/wgs_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wgs_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_launches_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
