{
  "top": "wgs_bank",
  "files": [
    "build/eco/rtl/common/wgs_sram_256x128.v",
    "build/eco/rtl/common/wgs_sram_128x64.v",
    "build/eco/rtl/common/wgs_clock_gate.v",
    "build/eco/rtl/bank/wgs_bank_event.v",
    "build/eco/rtl/bank/wgs_bank_registers.v",
    "build/eco/rtl/bank/wgs_record_store.v",
    "build/eco/rtl/bank/wgs_node_update.v",
    "build/eco/rtl/bank/wgs_key_builder.v",
    "build/eco/rtl/bank/wgs_key_store.v",
    "build/eco/rtl/bank/wgs_group_compare.v",
    "build/eco/rtl/bank/wgs_group_winners.v",
    "build/eco/rtl/bank/wgs_winner_tree.v",
    "build/eco/rtl/bank/wgs_bank.v"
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
      "build/eco/rtl/common/wgs_sram_256x64.v",
      "build/eco/rtl/dispatch/wgs_descriptor_queue.v",
      "build/eco/rtl/dispatch/wgs_packet_builder.v",
      "build/eco/rtl/dispatch/wgs_inflight_table.v",
      "build/eco/rtl/dispatch/wgs_launch_port.v",
      "build/eco/rtl/dispatch/wgs_completion_port.v",
      "build/eco/rtl/dispatch/wgs_completion_engine.v",
      "build/eco/rtl/dispatch/wgs_dispatch_registers.v",
      "build/eco/rtl/dispatch/wgs_dispatch.v",
      "build/eco/rtl/top/wgs_top_fifo.v",
      "build/eco/rtl/top/wgs_reset.v",
      "build/eco/rtl/top/wgs_pressure.v",
      "build/eco/rtl/top/wgs_command.v",
      "build/eco/rtl/top/wgs_event_arbiter.v",
      "build/eco/rtl/top/wgs_event_router.v",
      "build/eco/rtl/top/wgs_final_compare.v",
      "build/eco/rtl/top/wgs_descriptor_path.v",
      "build/eco/rtl/top/wgs_top.v",
      "model/wgs_model_pkg.sv",
      "tb/wgs_tb_pkg.sv",
      "tb/wgs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +key=threshold",
      "+test=relaunch +seed=1 +key=threshold",
      "+test=reset +seed=1 +key=threshold",
      "+test=completion +seed=1 +then=threshold +key=threshold",
      "+test=race +seed=1 +key=threshold",
      "+test=pressure +seed=1 +key=threshold",
      "+test=saturate +seed=1 +key=threshold",
      "+test=burst +seed=1 +key=threshold",
      "+test=inflight +seed=1 +key=threshold",
      "+test=sweep +seed=1 +key=threshold",
      "+test=return +seed=1 +key=threshold",
      "+test=waiting +seed=1 +then=park +key=threshold"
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
