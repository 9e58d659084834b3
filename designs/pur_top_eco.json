{
  "top": "pur_top",
  "files": [
    "build/eco/src/rtl/pur_pkg.sv",
    "build/eco/src/rtl/pur_group.sv",
    "build/eco/src/rtl/pur_group_regs.sv",
    "build/eco/src/rtl/pur_lane.sv",
    "build/eco/src/rtl/pur_baseline.sv",
    "build/eco/src/rtl/pur_fast_filter.sv",
    "build/eco/src/rtl/pur_trap_filter.sv",
    "build/eco/src/rtl/pur_inspector.sv",
    "build/eco/src/rtl/pur_sram_2p.sv",
    "build/eco/src/rtl/pur_clock_gate.sv",
    "build/eco/src/rtl/pur_top.sv",
    "build/eco/src/rtl/pur_reset_sync.sv",
    "build/eco/src/rtl/pur_adc_input.sv",
    "build/eco/src/rtl/pur_sum_tree.sv",
    "build/eco/src/rtl/pur_event_path.sv",
    "build/eco/src/rtl/pur_event_pending.sv",
    "build/eco/src/rtl/pur_event_writer.sv",
    "build/eco/src/rtl/pur_event_merge.sv",
    "build/eco/src/rtl/pur_spectrum.sv",
    "build/eco/src/rtl/pur_spectrum_bank.sv",
    "build/eco/src/rtl/pur_sram_1p.sv",
    "build/eco/src/rtl/pur_livetime.sv",
    "build/eco/src/rtl/pur_counter.sv",
    "build/eco/src/rtl/pur_timestamp.sv",
    "build/eco/src/rtl/pur_top_regs.sv",
    "build/eco/src/rtl/pur_axi_slave.sv",
    "build/eco/src/rtl/pur_cfg_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "aclk",
      "period_ns": 13.332,
      "target_ns": 13.332
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pur_tb",
    "files": [
      "build/eco/src/tb/pur_model.sv",
      "build/eco/src/tb/pur_tb_pkg.sv",
      "build/eco/src/tb/pur_axi_monitor.sv",
      "build/eco/src/tb/pur_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=isolated",
      "+test=shared",
      "+test=pileup",
      "+test=filters",
      "+test=order",
      "+test=order +seed=2",
      "+test=counters",
      "+test=spectrum",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2",
      "+test=workload",
      "+test=interval,overrange_counters,overrange_restart,overrange_reset,overrange_edge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/pur_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "pur_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pur_top.func.sdc",
      "constraints/pur_top.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
