#!/bin/sh
# Decoder bench in Verilator, or with --four-state in the simulator of
# tools/tools.mk (SIMULATOR in the environment overrides it). BENCH_OUT moves
# the build folder.
set -eu
cd "$(dirname "$0")/../.."

out=${BENCH_OUT:-build/unit/decoder}
mkdir -p "$out"

if [ "${1:-}" = --four-state ]; then
    if [ -z "${SIMULATOR:-}" ]; then
        SIMULATOR=$(sed -n 's/^SIM := //p' tools/tools.mk)
        : "${SIMULATOR:?no SIM in tools/tools.mk}"
    fi
    exec $SIMULATOR -f tb/unit/decoder_files.f tb/unit/models/sg13g2_slgcp_1.sv --top decoder_tb
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps --top-module decoder_tb \
    -f tb/unit/decoder_files.f tb/unit/models/sg13g2_slgcp_1.sv --Mdir "$out/verilator" -o decoder_tb \
    > "$out/verilator.log" 2>&1 || { tail -20 "$out/verilator.log"; exit 1; }
exec "$out/verilator/decoder_tb"
