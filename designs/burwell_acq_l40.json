{
  "top": "burwell_acq",
  "files": [
    "rtl/common/acq_clock_gate.sv",
    "rtl/common/acq_sync.sv",
    "rtl/common/acq_reset_sync.sv",
    "rtl/common/acq_clock_mux.sv",
    "rtl/common/acq_scan_clock_mux.sv",
    "rtl/common/acq_sram.sv",
    "rtl/corr/corr_nco.sv",
    "rtl/corr/corr_code_line.sv",
    "rtl/corr/corr_lane.sv",
    "rtl/corr/corr_dump.sv",
    "rtl/corr/corr_square.sv",
    "rtl/corr/corr_detect.sv",
    "rtl/corr/acq_corr.sv",
    "rtl/top/acq_async_fifo.sv",
    "rtl/top/acq_packet_port.sv",
    "rtl/top/acq_config.sv",
    "rtl/top/acq_decision.sv",
    "rtl/top/acq_pick.sv",
    "rtl/top/acq_sample_input.sv",
    "rtl/top/acq_sample_store.sv",
    "rtl/top/acq_predict.sv",
    "rtl/top/acq_code_gen.sv",
    "rtl/top/acq_broadcast.sv",
    "rtl/top/acq_sequencer.sv",
    "rtl/top/acq_edge_flags.sv",
    "rtl/top/burwell_acq.sv"
  ],
  "inc": [],
  "defines": {
    "ACQ_LANES": "40",
    "ACQ_CHAINS": "11"
  },
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "clk_safe",
      "period_ns": 16.2919,
      "target_ns": 16.2919
    },
    {
      "port": "clk_samp",
      "period_ns": 24.4379,
      "target_ns": 24.4379
    },
    {
      "port": "clk_sys",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sys_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "burwell_acq_tb",
    "files": [
      "tb/burwell_acq_tb.sv"
    ],
    "inc": [],
    "defines": {
      "ACQ_CASES": "\"tests/cases/top_l40\""
    },
    "data": [
      "tests/cases/top_l40"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=live",
      "+test=switch",
      "+test=resets",
      "+test=packets",
      "+test=search",
      "+test=past_end",
      "+test=default_thresh",
      "+test=reset_pairs",
      "+test=cfg_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "acq_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/burwell_acq_l40/config.mk",
    "sdc": [
      "constraints/burwell_acq_full_rate.sdc",
      "constraints/burwell_acq_reduced_power.sdc",
      "constraints/burwell_acq_scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "latency_reduced_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
