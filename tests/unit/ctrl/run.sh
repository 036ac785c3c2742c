#!/bin/sh
# ============================================================================
# run.sh    Unit tests of the control and converter-side RTL
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
work=${BUILD_DIR:-$root/build/ctrl/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

models="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $cells/sg13g2_udp.v
        $cells/sg13g2_stdcell.v"

failed=0

# ----------------------------------------------------------------------------
# One bench
# ----------------------------------------------------------------------------

run() {
  bench=$1
  shift
  mkdir -p "$work/$bench"
  if ! verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
       +define+FUNCTIONAL --timescale 1ns/1ps --top-module "$bench" \
       --Mdir "$work/$bench" -o "$bench" "$here/$bench.sv" "$@" \
       > "$work/$bench/build.log" 2>&1; then
    echo "FAIL $bench: build, see $work/$bench/build.log"
    failed=1
    return
  fi
  if ! timeout 600 "$work/$bench/$bench" > "$work/$bench/run.log" 2>&1; then
    grep -E "ERROR|Error" "$work/$bench/run.log" | head -20
    echo "FAIL $bench: simulation stopped, see $work/$bench/run.log"
    failed=1
    return
  fi
  grep -E "^ERROR|^PASS|^FAIL|cycles|errors" "$work/$bench/run.log"
  grep -q "^PASS $bench" "$work/$bench/run.log" || failed=1
}

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

run tb_sync "$rtl/iqc_reset_sync.sv" "$rtl/iqc_sync.sv" "$rtl/iqc_clock_gate.sv" $models

run tb_precorrector "$rtl/iqc_precorrector.sv" "$rtl/iqc_clock_gate.sv" $models

run tb_coef_manager "$rtl/iqc_coef_manager.sv" "$rtl/iqc_sync.sv" "$rtl/iqc_sram_coef.sv" \
    $models

run tb_command "$rtl/iqc_align_pkg.sv" "$rtl/iqc_solve_pkg.sv" "$rtl/iqc_command.sv" \
    "$rtl/iqc_sync.sv" "$rtl/iqc_clock_gate.sv" $models

run tb_mbist "$rtl/iqc_mbist.sv" "$rtl/iqc_mbist_stage.sv" "$rtl/iqc_mbist_collar.sv" \
    "$rtl/iqc_clock_gate.sv" "$rtl/iqc_sram_cap.sv" "$rtl/iqc_sram_stat.sv" "$rtl/iqc_sram_coef.sv" $models

if [ "$failed" -ne 0 ]; then
  echo "ctrl unit tests: FAIL"
  exit 1
fi
echo "ctrl unit tests: PASS"
