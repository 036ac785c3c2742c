#!/usr/bin/env bash
# ============================================================================
# run.sh    Lint and unit simulation of the aligner and correlator
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/align"
build="${ALIGN_BUILD:-$root/build/align}"
mkdir -p "$build"

rtl=("$root/rtl/iqc_align_pkg.sv" "$root/rtl/iqc_aligner.sv" "$root/rtl/iqc_correlator.sv")

# The clock gate wrapper instantiates a library cell, so a behavioural
# model stands in for it in unit simulation.
gate="$here/clock_gate_model.sv"

# Lint
for top in iqc_aligner iqc_correlator; do
    verilator --lint-only -Wall -Wno-fatal --timing -Wno-DECLFILENAME \
        "${rtl[@]}" "$gate" --top-module "$top" 2>&1 | tee "$build/lint_$top.log"
    if grep -q "%Error" "$build/lint_$top.log"; then
        echo "FAIL lint $top"
        exit 1
    fi
done

# Vectors
python3 "$here/gen_vectors.py" "$build/vectors"

# Simulation
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME \
    -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
    +define+VECTORS="\"$build/vectors\"" \
    --Mdir "$build/obj_dir" --top-module tb_align \
    "${rtl[@]}" "$gate" "$here/tb_align.sv" > "$build/build.log" 2>&1 \
    || { cat "$build/build.log"; echo "FAIL build"; exit 1; }

"$build/obj_dir/Vtb_align" | tee "$build/sim.log"
grep -q "^PASS tb_align" "$build/sim.log" || { echo "FAIL tb_align"; exit 1; }

# Timing-loop sweep
bash "$here/sweep.sh"
