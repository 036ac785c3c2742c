#!/usr/bin/env bash
# ============================================================================
# sweep.sh    Timing-loop accuracy sweep of the aligner over delay and phase
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/align"
build="${ALIGN_BUILD:-$root/build/align}/sweep"
mkdir -p "$build"

rtl=("$root/rtl/iqc_align_pkg.sv" "$root/rtl/iqc_aligner.sv")
gate="$here/clock_gate_model.sv"

# Vectors and image levels
python3 "$here/gen_sweep.py" "$build/vectors"
blocks=$(wc -l < "$build/vectors/sweep_blocks.txt")

# Simulation
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME \
    -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
    +define+VECTORS="\"$build/vectors\"" +define+SWEEP_BLOCKS="$blocks" \
    --Mdir "$build/obj_dir" --top-module tb_align_sweep \
    "${rtl[@]}" "$gate" "$here/tb_align_sweep.sv" > "$build/build.log" 2>&1 \
    || { cat "$build/build.log"; echo "FAIL build"; exit 1; }

"$build/obj_dir/Vtb_align_sweep" "$@" | tee "$build/sim.log"
grep -q "^PASS tb_align_sweep" "$build/sim.log" || { echo "FAIL tb_align_sweep"; exit 1; }
