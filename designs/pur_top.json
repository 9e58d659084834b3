{
  "top": "pur_top",
  "files": [
    "rtl/pur_pkg.sv",
    "rtl/pur_group.sv",
    "rtl/pur_group_regs.sv",
    "rtl/pur_lane.sv",
    "rtl/pur_baseline.sv",
    "rtl/pur_fast_filter.sv",
    "rtl/pur_trap_filter.sv",
    "rtl/pur_inspector.sv",
    "rtl/pur_sram_2p.sv",
    "rtl/pur_clock_gate.sv",
    "rtl/pur_top.sv",
    "rtl/pur_reset_sync.sv",
    "rtl/pur_adc_input.sv",
    "rtl/pur_sum_tree.sv",
    "rtl/pur_event_path.sv",
    "rtl/pur_event_pending.sv",
    "rtl/pur_event_writer.sv",
    "rtl/pur_event_merge.sv",
    "rtl/pur_spectrum.sv",
    "rtl/pur_spectrum_bank.sv",
    "rtl/pur_sram_1p.sv",
    "rtl/pur_livetime.sv",
    "rtl/pur_counter.sv",
    "rtl/pur_timestamp.sv",
    "rtl/pur_top_regs.sv",
    "rtl/pur_axi_slave.sv",
    "rtl/pur_cfg_bridge.sv"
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
      "tb/pur_model.sv",
      "tb/pur_tb_pkg.sv",
      "tb/pur_axi_monitor.sv",
      "tb/pur_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=interval"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pur_model.sv",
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
