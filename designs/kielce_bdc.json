{
  "top": "kielce_bdc",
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
    "rtl/bdc_branch.sv",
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
    "rtl/kielce_bdc.sv"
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
    "plusargs": [
      "+test=workload",
      "+test=acquire +seed=2",
      "+test=offset",
      "+test=restart",
      "+test=latestart",
      "+test=lockstep",
      "+test=disabled",
      "+test=noise",
      "+test=link",
      "+test=reset +seed=5",
      "+test=silence",
      "+test=overlap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bdc_branch"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/kielce_bdc_func.sdc",
      "constraints/kielce_bdc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_profile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
