#!/usr/bin/env bash
# ============================================================================
# run.sh    Stat store and solver unit tests
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/solve}
cases=${SOLVE_RANDOM_CASES:-200}
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$build"

passed=0
failed=0

result() {
    if [ "$2" -eq 0 ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1"
        failed=$((failed + 1))
    fi
}

rtl=("$root/rtl/iqc_solve_pkg.sv" "$root/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
     "$root/rtl/iqc_clock_gate.sv" "$root/rtl/iqc_sram_stat.sv"
     "$root/rtl/iqc_solver.sv" "$root/rtl/iqc_stat_store.sv")

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

# Errors fail. Warnings of the solve files are printed; the unused words of
# solve_cfg and SYNCASYNCNET from the wrapper's assertion are expected.
status=0
verilator --lint-only -Wall -Wno-fatal --timing "${rtl[@]}" "$here/sg13g2_slgcp_1.sv" \
    --top-module iqc_stat_store > "$build/lint.log" 2>&1 || status=1
grep -q "^%Error" "$build/lint.log" && status=1
grep -E "^%Warning[^:]*: [^:]*rtl/iqc_(solver|stat_store|solve_pkg)\.sv" "$build/lint.log" \
    | grep -v "UNUSEDPARAM\|SYNCASYNCNET\|TIMESCALEMOD\|'solve_cfg'" || true
result "lint iqc_stat_store" $status

# ----------------------------------------------------------------------------
# Model and program ROM
# ----------------------------------------------------------------------------

status=0
python3 "$here/check_model.py" || status=1
result "model checks" $status

python3 "$here/make_vectors.py" "$build" "$cases"

# ----------------------------------------------------------------------------
# Verilator, all cases
# ----------------------------------------------------------------------------

status=0
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_stat_store -Mdir "$build/obj_stat_store" \
    "${rtl[@]}" "$here/sg13g2_slgcp_1.sv" "$here/tb_stat_store.sv" \
    > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; status=1; }
if [ $status -eq 0 ]; then
    "$build/obj_stat_store/Vtb_stat_store" +cases="$build/solve_cases" > "$build/sim_verilator.log" 2>&1 || status=1
    grep -v "^ERROR" "$build/sim_verilator.log" | grep "FIGURE\|passed" || true
    grep -m 20 "^ERROR" "$build/sim_verilator.log" || true
    grep -q "^[0-9]* passed, 0 failed$" "$build/sim_verilator.log" || status=1
fi
result "tb_stat_store on Verilator" $status

# ----------------------------------------------------------------------------
# Icarus with the PDK clock gate, all cases
# ----------------------------------------------------------------------------

status=0
iverilog -g2012 -gsupported-assertions -o "$build/tb_stat_store.vvp" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "${rtl[@]}" "$here/tb_stat_store.sv" \
    > "$build/icarus.log" 2>&1 || { grep -v "sorry" "$build/icarus.log" || true; status=1; }
if [ $status -eq 0 ]; then
    vvp -n "$build/tb_stat_store.vvp" +cases="$build/solve_cases" > "$build/sim_icarus.log" 2>&1 || status=1
    grep -v "^ERROR" "$build/sim_icarus.log" | grep "FIGURE\|passed" || true
    grep -m 20 "^ERROR" "$build/sim_icarus.log" || true
    grep -q "^[0-9]* passed, 0 failed$" "$build/sim_icarus.log" || status=1
fi
result "tb_stat_store on Icarus" $status

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
