{
  "top": "acq_corr",
  "files": [
    "rtl/common/acq_clock_gate.sv",
    "rtl/common/acq_sram.sv",
    "rtl/corr/corr_nco.sv",
    "rtl/corr/corr_code_line.sv",
    "rtl/corr/corr_lane.sv",
    "rtl/corr/corr_dump.sv",
    "rtl/corr/corr_square.sv",
    "rtl/corr/corr_detect.sv",
    "rtl/corr/acq_corr.sv"
  ],
  "inc": [],
  "defines": {
    "ACQ_LANES": "40",
    "ACQ_CHAINS": "11"
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "burwell_acq_tb",
    "files": [
      "rtl/common/acq_sync.sv",
      "rtl/common/acq_reset_sync.sv",
      "rtl/common/acq_clock_mux.sv",
      "rtl/common/acq_scan_clock_mux.sv",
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
      "rtl/top/burwell_acq.sv",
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
    "instance": "dut.u_corr0",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=live",
      "+test=switch",
      "+test=resets",
      "+test=packets",
      "+test=search"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/search.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_corr_l40/config.mk",
    "sdc": [
      "constraints/acq_corr_full_rate.sdc",
      "constraints/acq_corr_reduced_power.sdc",
      "constraints/acq_corr_scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
