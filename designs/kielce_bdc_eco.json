{
  "top": "kielce_bdc",
  "files": [
    "build/kielce_bdc_eco/rtl/bdc_pkg.sv",
    "build/kielce_bdc_eco/rtl/transform_pkg.sv",
    "build/kielce_bdc_eco/rtl/clock_inverter.sv",
    "build/kielce_bdc_eco/rtl/clock_gate.sv",
    "build/kielce_bdc_eco/rtl/sram_512x64.sv",
    "build/kielce_bdc_eco/rtl/sram_256x64.sv",
    "build/kielce_bdc_eco/rtl/branch_ring.sv",
    "build/kielce_bdc_eco/rtl/branch_detector.sv",
    "build/kielce_bdc_eco/rtl/branch_control.sv",
    "build/kielce_bdc_eco/rtl/transform_twiddle_rom.sv",
    "build/kielce_bdc_eco/rtl/transform_twiddle.sv",
    "build/kielce_bdc_eco/rtl/transform_butterfly.sv",
    "build/kielce_bdc_eco/rtl/transform_control.sv",
    "build/kielce_bdc_eco/rtl/branch_transform.sv",
    "build/kielce_bdc_eco/rtl/reference_pn.sv",
    "build/kielce_bdc_eco/rtl/reference_zc.sv",
    "build/kielce_bdc_eco/rtl/reference_store.sv",
    "build/kielce_bdc_eco/rtl/reference_product.sv",
    "build/kielce_bdc_eco/rtl/reference_estimate.sv",
    "build/kielce_bdc_eco/rtl/reference_search.sv",
    "build/kielce_bdc_eco/rtl/branch_reference.sv",
    "build/kielce_bdc_eco/rtl/bdc_branch.sv",
    "build/kielce_bdc_eco/rtl/reset_sync.sv",
    "build/kielce_bdc_eco/rtl/bdc_station.sv",
    "build/kielce_bdc_eco/rtl/bdc_link_rx.sv",
    "build/kielce_bdc_eco/rtl/bdc_link_tx.sv",
    "build/kielce_bdc_eco/rtl/bdc_link.sv",
    "build/kielce_bdc_eco/rtl/bdc_lockstep.sv",
    "build/kielce_bdc_eco/rtl/bdc_combiner_slice.sv",
    "build/kielce_bdc_eco/rtl/bdc_branch_slice.sv",
    "build/kielce_bdc_eco/rtl/bdc_hop.sv",
    "build/kielce_bdc_eco/rtl/bdc_pair_sum.sv",
    "build/kielce_bdc_eco/rtl/bdc_peak.sv",
    "build/kielce_bdc_eco/rtl/bdc_decoder.sv",
    "build/kielce_bdc_eco/rtl/kielce_bdc.sv"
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
      "build/kielce_bdc_eco/tb/bdc_tuner_driver.sv",
      "build/kielce_bdc_eco/tb/bdc_sd_checker.sv",
      "build/kielce_bdc_eco/tb/kielce_bdc_tb.sv"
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
    "config": "flow/eco.mk",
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
