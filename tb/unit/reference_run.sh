#!/usr/bin/env bash
# Reference unit: table check and vectors, lint, then both benches for four
# seeds in Verilator and, with SIM set to the four-state simulator's command
# (as in tools/tools.mk), in the simulator too. OUT moves the output folder,
# BENCHES and SEEDS narrow the runs, and FOUR_STATE=no leaves the simulator
# out on purpose. Exits non-zero on any failed or missing run, and prints
# the first fail lines of a failed run.
set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/reference}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
seeds=${SEEDS:-1 2 3 4}
benches=${BENCHES:-reference_tb reference_store_tb}
failed=0
passed=0
mkdir -p "$out"

if python3 tb/unit/reference_vectors.py --out "$out" > "$out/vectors.log"; then
  passed=$((passed + 1))
  echo "pass tables"
elif grep -q "^TABLE CHECK FAILED" "$out/vectors.log"; then
  failed=$((failed + 1))
  grep -v "^case " "$out/vectors.log"
else
  cat "$out/vectors.log"
  exit 1
fi

verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL tb/unit/reference_lint.vlt \
  -f tb/unit/reference_rtl.f $(for f in $models; do echo "-v $f"; done) --top-module branch_reference \
  > "$out/lint.log" 2>&1 || { cat "$out/lint.log"; exit 1; }
echo "pass lint"

run_one() {
  local label=$1
  shift
  if "$@" > "$out/$label.log" 2>&1 && grep -q "^BENCH PASS" "$out/$label.log"; then
    passed=$((passed + 1))
    echo "pass $label"
  else
    failed=$((failed + 1))
    echo "FAIL $label (see $out/$label.log)"
    grep -m 3 '^BENCH FAIL' "$out/$label.log"
  fi
}

for top in $benches; do
  list=${top%_tb}_sim.f
  verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps -j 2 \
    --x-initial unique --x-assign unique --top-module "$top" -f "tb/unit/$list" $models \
    --Mdir "$out/$top" -o "$top" > "$out/$top.build.log" 2>&1 || { tail -20 "$out/$top.build.log"; exit 1; }
  for seed in $seeds; do
    run_one "verilator.$top.seed$seed" "$out/$top/$top" "+verilator+seed+$seed" "+verilator+rand+reset+2" \
      "+vectors=$out"
  done
  if [ "${FOUR_STATE:-}" = no ]; then
    echo "four-state runs of $top left out (FOUR_STATE=no)"
  elif [ -n "${SIM:-}" ]; then
    for seed in $seeds; do
      run_one "sim.$top.seed$seed" $SIM --threads 2 -f "tb/unit/$list" $models --top "$top" --seed "$seed" \
        "+vectors=$out"
    done
  else
    echo "FAIL four-state runs: SIM is not set"
    failed=$((failed + 1))
  fi
done

grep "pass of\|carriers in symbols" "$out/verilator.reference_tb.seed1.log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
