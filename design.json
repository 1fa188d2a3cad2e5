{
  "top": "dpe_top",
  "files": [
    "rtl/dpe_pkg.sv",
    "rtl/dpe_sram.sv",
    "rtl/dpe_clock_gate.sv",
    "rtl/dpe_sync.sv",
    "rtl/dpe_reset_sync.sv",
    "rtl/dpe_apb_regs.sv",
    "rtl/dpe_back.sv",
    "rtl/dpe_back_refine.sv",
    "rtl/dpe_config_receive.sv",
    "rtl/dpe_config_send.sv",
    "rtl/dpe_divider.sv",
    "rtl/dpe_fifo.sv",
    "rtl/dpe_front.sv",
    "rtl/dpe_front_tag.sv",
    "rtl/dpe_fusion.sv",
    "rtl/dpe_input.sv",
    "rtl/dpe_line_buffer.sv",
    "rtl/dpe_match_delay.sv",
    "rtl/dpe_match_horizontal.sv",
    "rtl/dpe_match_vertical.sv",
    "rtl/dpe_path.sv",
    "rtl/dpe_path_input.sv",
    "rtl/dpe_path_limits.sv",
    "rtl/dpe_path_minimum.sv",
    "rtl/dpe_path_previous.sv",
    "rtl/dpe_path_ring.sv",
    "rtl/dpe_path_store.sv",
    "rtl/dpe_status_receive.sv",
    "rtl/dpe_status_send.sv",
    "rtl/dpe_sum.sv",
    "rtl/dpe_top.sv",
    "rtl/dpe_winner.sv",
    "rtl/dpe_winner_four.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpe_tb",
    "files": [
      "tb/dpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=frames",
      "+test=borders",
      "+test=straps",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_sweep",
      "+test=registers",
      "+test=crossing +core_period_ns=100",
      "+test=apb_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpe_model.py",
  "macros": [
    "fakeram_256x64",
    "dpe_path"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpe_top/config.mk",
    "sdc": [
      "constraints/dpe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_positions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
