#!/bin/sh
# Build the system bench once into build/tb/ and run one of its runs.
#
#   tb/run.sh RUN [SEED]                Verilator, as the sign-off runs it
#   tb/run.sh --four-state RUN [SEED]   the four-state simulator
#   tb/run.sh xcheck                    the unknown-output check (four-state)
#
# RUN is one of workload acquire offset restart latestart lockstep disabled
# noise link reset silence overlap. The four-state simulator's command is SIM in
# tools/tools.mk; SIMULATOR in the environment overrides it.
set -eu

cd "$(dirname "$0")/.."
four_state=0
if [ "${1:-}" = --four-state ]; then
    four_state=1
    shift
fi
run=${1:?usage: tb/run.sh [--four-state] RUN [SEED]}
if [ "$run" = xcheck ]; then
    four_state=1
fi
if [ "$four_state" = 1 ] && [ -z "${SIMULATOR:-}" ]; then
    SIMULATOR=$(sed -n 's/^SIM := //p' tools/tools.mk)
    : "${SIMULATOR:?no SIM in tools/tools.mk}"
fi
seed=${2:-1}
period_ns=8.0
build=build/tb
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$build"

# File lists: the design's own from designs/kielce_bdc.json, then the kit's
# cell and memory models, then the bench.
python3 - "$kit" "$build" <<'EOF'
import json
import sys

kit, build = sys.argv[1], sys.argv[2]
design = json.load(open("designs/kielce_bdc.json"))
models = [
    f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
]
common = ["+define+FUNCTIONAL"] + design["files"] + models
with open(f"{build}/bench.f", "w") as out:
    out.write("\n".join(common + design["bench"]["files"]) + "\n")
with open(f"{build}/xcheck.f", "w") as out:
    out.write("\n".join(common + ["tb/xcheck_tb.sv"]) + "\n")
EOF

plusargs="+test=$run +seed=$seed +period_ns=$period_ns"

if [ "$run" = xcheck ]; then
    exec $SIMULATOR -f "$build/xcheck.f" --top xcheck_tb
fi
if [ "$four_state" = 1 ]; then
    exec $SIMULATOR -f "$build/bench.f" --top kielce_bdc_tb $plusargs
fi

# Rebuild only when a source is newer than the binary.
binary=$build/verilator/Vkielce_bdc_tb
sources=$(grep -v '^+' "$build/bench.f")
stale=1
if [ -x "$binary" ]; then
    stale=0
    for file in $sources designs/kielce_bdc.json; do
        if [ "$file" -nt "$binary" ]; then
            stale=1
        fi
    done
fi
if [ "$stale" = 1 ]; then
    verilator --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top kielce_bdc_tb -Mdir "$build/verilator" -f "$build/bench.f" > "$build/verilator.log" 2>&1 || {
        tail -40 "$build/verilator.log"
        exit 1
    }
fi
exec "$binary" $plusargs
