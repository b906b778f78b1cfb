#!/usr/bin/env bash
# Detector bench: vectors for three seeds, then every run in Verilator and,
# with SIM set to the four-state simulator's command (as in tools/tools.mk),
# in the simulator too. Exits non-zero on any failed or missing run.
set -u
cd "$(dirname "$0")/../.."

out=${BENCH_OUT:-build/branch/detector}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
seeds="1 2 3"
runs="two_bootstraps late_start arm_drop jitter full_scale check_in_region equal_check check_edge repeat_equal repeat_short repeat_zero high_threshold threshold_zero bursts long_bursts muted retune model_stream"
failed=0
passed=0

for seed in $seeds; do
  python3 tb/unit/detector_vectors.py --out "$out/seed$seed" --seed "$seed" > "$out.seed$seed.log" || exit 1
done

verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module detector_tb -f tb/unit/detector_files.f tb/unit/models/sg13g2_inv_2.sv tb/unit/models/sg13g2_slgcp_1.sv $sram_models \
  --Mdir "$out/verilator" -o detector_tb > "$out/verilator.log" 2>&1 || { tail -20 "$out/verilator.log"; exit 1; }

run_one() {
  local label=$1
  shift
  if "$@" > "$out/$label.log" 2>&1 && grep -q "^BENCH PASS" "$out/$label.log"; then
    passed=$((passed + 1))
    echo "pass $label"
  else
    failed=$((failed + 1))
    echo "FAIL $label (see $out/$label.log)"
  fi
}

for seed in $seeds; do
  for run in $runs; do
    run_one "verilator.seed$seed.$run" "$out/verilator/detector_tb" "+vectors=$out/seed$seed/$run"
  done
done

if [ -n "${SIM:-}" ]; then
  for seed in $seeds; do
    for run in $runs; do
      run_one "sim.seed$seed.$run" $SIM --threads 2 -f tb/unit/detector_files.f +define+FUNCTIONAL \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" $sram_models \
        --top detector_tb --seed "$seed" "+vectors=$out/seed$seed/$run"
    done
  done
else
  echo "FAIL four-state runs: SIM is not set"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
