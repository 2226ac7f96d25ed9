{
  "top": "rbc_chip",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_invert.v",
    "rtl/stage_clock_switch.v",
    "rtl/tx_clock_delay.v",
    "rtl/cdc_fifo.v",
    "rtl/rx_fifo.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_1p_256x64.v",
    "rtl/stage_buf.v",
    "rtl/stage_reader.v",
    "rtl/packet_rx.v",
    "rtl/port_token.v",
    "rtl/port_phy.v",
    "rtl/host_link.v",
    "rtl/member_link.v",
    "rtl/mbist_ctrl.v",
    "rtl/stripe_map.v",
    "rtl/region_map.v",
    "rtl/cmd_table.v",
    "rtl/arbiter.v",
    "rtl/step_engine.v",
    "rtl/sweep_seq.v",
    "rtl/xor_unit.v",
    "rtl/cfg_regs.v",
    "rtl/rbc_core.v",
    "rtl/rbc_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "io_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "host_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "m0_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "m1_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "m2_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "m3_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rbc_tb",
    "files": [
      "tb/rbc_fault.sv",
      "tb/rbc_model.sv",
      "tb/rbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=rw_normal",
      "+test=degraded",
      "+test=scrub",
      "+test=boundaries",
      "+test=member_errors",
      "+test=resets",
      "+test=ordering",
      "+test=turnaround",
      "+test=mbist_faults",
      "+test=sweep_share"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rbc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_xor_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}