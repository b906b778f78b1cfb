#!/bin/sh
# Build the system bench once into build/tb/ and run one of its runs.
#
#   tb/run.sh RUN [SEED] [+PLUSARG ...]                Verilator, as the sign-off runs it
#   tb/run.sh --four-state RUN [SEED] [+PLUSARG ...]   the four-state simulator
#   tb/run.sh xcheck                                   the unknown-output check (four-state)
#
# RUN is one of workload acquire weak offset resume restart latestart lockstep
# disabled noise link reset silence overlap syncreset pathearly pathlate
# status_group status_result a321 mute retune burst stale stale4 timeout
# lategroup abort echo falsestart falseahead ownstarts. The
# four-state simulator's command is SIM in tools/tools.mk; SIMULATOR in the
# environment overrides it.
#
# --build DIR builds elsewhere than build/tb, and --rtl FILE takes FILE in
# place of the design file of the same name (both for the spoilt-design
# checks in tb/checks.mk). --no-probe leaves the probes of the profile path
# and of held profiles out, as the sign-off's bench does, to see whether a
# run alone catches a fault.
# --gate-check builds the clock gate's model with the kit's latch beside it,
# and --gate-model FILE takes FILE in place of that model.
set -eu

cd "$(dirname "$0")/.."
four_state=0
build=build/tb
replacement=
probe="tb/bdc_profile_probe.sv tb/bdc_hold_probe.sv"
gate_model=tb/models/sg13g2_slgcp_1.sv
gate_check=
while [ $# -gt 0 ]; do
    case "$1" in
        --four-state) four_state=1; shift ;;
        --build) build=${2:?--build needs a folder}; shift 2 ;;
        --rtl) replacement=${2:?--rtl needs a file}; shift 2 ;;
        --no-probe) probe=; shift ;;
        --gate-check) gate_check=+define+GATE_CHECK; shift ;;
        --gate-model) gate_model=${2:?--gate-model needs a file}; shift 2 ;;
        *) break ;;
    esac
done
run=${1:?usage: tb/run.sh [--four-state] [--build DIR] [--rtl FILE] [--no-probe] [--gate-check] [--gate-model FILE] RUN [SEED] [+PLUSARG ...]}
shift
seed=1
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
    seed=$1
    shift
fi
if [ "$run" = xcheck ]; then
    four_state=1
fi
if [ "$four_state" = 1 ] && [ -z "${SIMULATOR:-}" ]; then
    SIMULATOR=$(sed -n 's/^SIM := //p' tools/tools.mk)
    : "${SIMULATOR:?no SIM in tools/tools.mk}"
fi
for file in $replacement $gate_model; do
    if [ ! -f "$file" ]; then
        echo "tb/run.sh: no file $file" >&2
        exit 1
    fi
done
period_ns=8.0
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$build"

# File lists: the design's own from designs/kielce_bdc.json, then the kit's
# cell and memory models, then the bench and its probes of the profile path
# and of held profiles. The probes reach inside the design, which the
# sign-off's bench must not, so they are not in the design's bench files.
# Verilator's list starts with the clock gate's model, as in the sign-off,
# and Verilator keeps the first of two modules of one name, so the model
# stands in for the kit's cell.
python3 - "$kit" "$build" "$replacement" "$probe" "$gate_model" "$gate_check" <<'EOF'
import json
import os
import sys

kit, build, replacement, probe, gate_model, gate_check = sys.argv[1:7]
design = json.load(open("designs/kielce_bdc.json"))
files = design["files"]
if replacement:
    names = [os.path.basename(name) for name in files]
    if os.path.basename(replacement) not in names:
        sys.exit(f"tb/run.sh: {replacement} replaces no design file")
    files = [replacement if os.path.basename(name) == os.path.basename(replacement) else name for name in files]
models = [
    f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
]
common = ["+define+FUNCTIONAL"] + files + models
bench = common + design["bench"]["files"] + probe.split()
with open(f"{build}/bench.f", "w") as out:
    out.write("\n".join(bench) + "\n")
with open(f"{build}/verilator.f", "w") as out:
    out.write("\n".join(([gate_check] if gate_check else []) + [gate_model] + bench) + "\n")
with open(f"{build}/xcheck.f", "w") as out:
    out.write("\n".join(common + ["tb/xcheck_tb.sv"]) + "\n")
EOF

plusargs="+test=$run +seed=$seed +period_ns=$period_ns $*"

if [ "$run" = xcheck ]; then
    exec $SIMULATOR -f "$build/xcheck.f" --top xcheck_tb
fi
if [ "$four_state" = 1 ]; then
    exec $SIMULATOR -f "$build/bench.f" --top kielce_bdc_tb $plusargs
fi

# Rebuild only when a source is newer than the binary or the file list changed.
binary=$build/verilator/Vkielce_bdc_tb
sources=$(grep -v '^+' "$build/verilator.f")
stale=1
if [ -x "$binary" ] && cmp -s "$build/verilator.f" "$build/verilator/verilator.f"; then
    stale=0
    for file in $sources designs/kielce_bdc.json; do
        if [ "$file" -nt "$binary" ]; then
            stale=1
        fi
    done
fi
if [ "$stale" = 1 ]; then
    mdir=$build/verilator
    verilator --cc --exe --main --timing -j 4 --output-groups 0 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal \
        -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP --top kielce_bdc_tb -Mdir "$mdir" -f "$build/verilator.f" \
        > "$build/verilator.log" 2>&1 || {
        tail -40 "$build/verilator.log"
        exit 1
    }

    # The bench's own program comes out as one coroutine of some 175,000
    # lines, which Verilator cannot split and on which the compiler spends
    # 20 minutes and more at -Os, and as long at -O1 and -Og. Each generated
    # file is compiled on its own, and any over 4 MB at -O0, without the
    # precompiled header, which was made at -Os. The other fast objects go to
    # the linker ahead of the archive, so that their optimized copies of the
    # shared inline functions are the ones kept.
    unoptimized=
    for file in "$mdir"/Vkielce_bdc_tb_*.cpp; do
        if [ "$(wc -c < "$file")" -gt 4000000 ]; then
            unoptimized="$unoptimized $(basename "$file" .cpp).o"
        fi
    done
    cat > "$mdir/bench_build.mk" <<EOF
include Vkielce_bdc_tb.mk
UNOPTIMIZED :=$unoptimized
\$(UNOPTIMIZED): OPT_FAST := -O0
\$(UNOPTIMIZED): VK_PCH_I_FAST :=
Vkielce_bdc_tb: LDFLAGS += \$(filter-out \$(UNOPTIMIZED),\$(VK_OBJS_FAST))
EOF
    make -C "$mdir" -f bench_build.mk -j 4 Vkielce_bdc_tb >> "$build/verilator.log" 2>&1 || {
        tail -40 "$build/verilator.log"
        exit 1
    }
    cp "$build/verilator.f" "$mdir/verilator.f"
fi
exec "$binary" $plusargs
