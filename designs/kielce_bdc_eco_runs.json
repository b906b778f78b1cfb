{
  "top": "kielce_bdc_tb",
  "files": [
    "build/kielce_bdc_eco/tb/bdc_tuner_driver.sv",
    "build/kielce_bdc_eco/tb/bdc_sd_checker.sv",
    "build/kielce_bdc_eco/tb/bdc_status_cases.sv",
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
  "timescale": "1ns/1ps",
  "cases": [
    "+test=status_group",
    "+test=status_result"
  ]
}
