{
  "top": "meaford_lsr",
  "files": [
    "rtl/common/lsr_async_fifo.v",
    "rtl/common/lsr_bank.v",
    "rtl/common/lsr_clock_gate.v",
    "rtl/common/lsr_reset_sync.v",
    "rtl/common/lsr_sync.v",
    "rtl/lane/lsr_coord_gen.v",
    "rtl/lane/lsr_divide.v",
    "rtl/lane/lsr_endpoint_fifo.v",
    "rtl/lane/lsr_filter.v",
    "rtl/lane/lsr_frac_fifo.v",
    "rtl/lane/lsr_interp.v",
    "rtl/lane/lsr_lane.v",
    "rtl/lane/lsr_link_tx.v",
    "rtl/lane/lsr_out_fifo.v",
    "rtl/lane/lsr_recip_unit.v",
    "rtl/lane/lsr_scale_mult.v",
    "rtl/lane/lsr_span_step.v",
    "rtl/lane/lsr_texel_axis.v",
    "rtl/lane/lsr_texel_clamp.v",
    "rtl/lane/lsr_texreq.v",
    "rtl/lane/lsr_tile_table.v",
    "rtl/top/lsr_frame_ctl.v",
    "rtl/top/lsr_regs.v",
    "rtl/top/meaford_lsr.v",
    "rtl/top/pose_capture.v",
    "rtl/top/pose_receive.v",
    "rtl/top/pose_setup.v",
    "rtl/top/pose_unit.v",
    "rtl/top/regs_ahb_port.v",
    "rtl/top/regs_config_core.v",
    "rtl/top/regs_file.v",
    "rtl/top/regs_status_core.v",
    "rtl/top/regs_status_hclk.v",
    "rtl/top/row_cache.v",
    "rtl/top/row_cache_bank.v",
    "rtl/top/row_cache_fill.v",
    "rtl/top/row_cache_first.v",
    "rtl/top/row_cache_lane.v",
    "rtl/top/row_cache_plan.v",
    "rtl/top/row_cache_queue.v",
    "rtl/top/row_cache_relate.v",
    "rtl/top/row_cache_step.v",
    "rtl/top/row_cache_subst.v",
    "rtl/top/row_fetch.v",
    "rtl/top/row_fetch_bound.v",
    "rtl/top/row_fetch_fill.v",
    "rtl/top/row_fetch_issue.v",
    "rtl/top/row_fetch_noc.v",
    "rtl/top/row_fetch_table.v",
    "rtl/top/row_fetch_token.v",
    "rtl/top/xbar_grant.v",
    "rtl/top/xbar_return.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "noc_clk",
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meaford_lsr_tb",
    "files": [
      "tb/lsr_tb_pkg.sv",
      "tb/lsr_tb_memory.sv",
      "tb/lsr_tb_link.sv",
      "tb/meaford_lsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=warp",
      "+test=power_up,crossbar,crossbar_gaps +verilator+rand+reset+2 +verilator+seed+4",
      "+test=power_up,shared +verilator+rand+reset+2 +verilator+seed+11",
      "+test=power_up,deep +verilator+rand+reset+2 +verilator+seed+15",
      "+test=commit",
      "+test=tokens,late_rows",
      "+test=fetch,first_rows",
      "+test=reset_core,reset_tokens",
      "+test=reset_noc",
      "+test=reset_hclk",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lsr_model.py",
  "macros": [
    "fakeram_256x128",
    "lsr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/meaford_lsr/setup.tcl",
    "sdc": [
      "constraints/meaford_lsr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
