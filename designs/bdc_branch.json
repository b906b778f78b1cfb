{
  "top": "bdc_branch",
  "files": [
    "rtl/bdc_pkg.sv",
    "rtl/transform_pkg.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/branch_ring.sv",
    "rtl/branch_detector.sv",
    "rtl/branch_control.sv",
    "rtl/transform_twiddle_rom.sv",
    "rtl/transform_twiddle.sv",
    "rtl/transform_butterfly.sv",
    "rtl/transform_control.sv",
    "rtl/branch_transform.sv",
    "rtl/reference_pn.sv",
    "rtl/reference_zc.sv",
    "rtl/reference_store.sv",
    "rtl/reference_product.sv",
    "rtl/reference_estimate.sv",
    "rtl/reference_search.sv",
    "rtl/branch_reference.sv",
    "rtl/bdc_branch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kielce_bdc_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/bdc_station.sv",
      "rtl/bdc_link_rx.sv",
      "rtl/bdc_link_tx.sv",
      "rtl/bdc_link.sv",
      "rtl/bdc_lockstep.sv",
      "rtl/bdc_combiner_slice.sv",
      "rtl/bdc_branch_slice.sv",
      "rtl/bdc_hop.sv",
      "rtl/bdc_pair_sum.sv",
      "rtl/bdc_peak.sv",
      "rtl/bdc_decoder.sv",
      "rtl/kielce_bdc.sv",
      "tb/bdc_tuner_driver.sv",
      "tb/bdc_sd_checker.sv",
      "tb/bdc_status_cases.sv",
      "tb/bdc_bootstrap_cases.sv",
      "tb/kielce_bdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_branch0",
    "plusargs": [
      "+test=workload",
      "+test=acquire +seed=2",
      "+test=silence",
      "+test=resume",
      "+test=overlap",
      "+test=link",
      "+test=weak",
      "+test=stale4",
      "+test=abort",
      "+test=lategroup",
      "+test=echo",
      "+test=retune"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/branch.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/branch/settings.tcl",
    "sdc": [
      "constraints/bdc_branch_func.sdc",
      "constraints/bdc_branch_shift.sdc"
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
