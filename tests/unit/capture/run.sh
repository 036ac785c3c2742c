#!/usr/bin/env bash
# ============================================================================
# run.sh    Capture unit lint and benches
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/capture"
build="$root/build/capture"
mkdir -p "$build"

cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
status=0

fail() {
    echo "FAIL $1"
    status=1
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

python3 "$here/check_model.py" || fail "check_model"

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

# Warnings in the capture files fail the run. The reader pulls in the align
# units, whose own warnings are only printed. SYNCASYNCNET on the reader's
# rst_n comes from the disable clause of the aligner's assertion, so it is
# printed but not counted.
for top in iqc_capture_writer iqc_capture_reader iqc_coarse_search iqc_tx_stats; do
    log="$build/lint_$top.log"
    verilator --lint-only -Wall -Wno-fatal --timing \
        "$root/rtl/iqc_align_pkg.sv" "$root/rtl/$top.sv" \
        -y "$root/rtl" "$here/sg13g2_slgcp_1.sv" \
        --top-module "$top" > "$log" 2>&1 || true
    own=$(grep -E "^%(Warning|Error)[^:]*: [^:]*rtl/(iqc_capture_writer|iqc_capture_reader|iqc_coarse_search|iqc_tx_stats)\.sv" "$log" \
          | grep -v "^%Warning-SYNCASYNCNET" || true)
    if grep -q "^%Error" "$log" || [ -n "$own" ]; then
        cat "$log"
        fail "lint $top"
    else
        echo "lint $top clean"
    fi
done

# ----------------------------------------------------------------------------
# Reader, coarse search and TX statistics
# ----------------------------------------------------------------------------

reader_rtl=("$root/rtl/iqc_capture_reader.sv" "$root/rtl/iqc_coarse_search.sv"
            "$root/rtl/iqc_tx_stats.sv" "$root/rtl/iqc_sync.sv"
            "$root/rtl/iqc_clock_gate.sv")

for lags in 4 5 8 12; do
    vectors="$build/vectors_$lags"
    python3 "$here/gen_vectors.py" "$vectors" "$lags" --engine
    iverilog -g2012 -o "$build/reader_$lags.vvp" -P tb_capture_reader.LAGS="$lags" \
        "$root/rtl/iqc_align_pkg.sv" "$here/tb_capture_reader.sv" \
        "$here/stub_aligner.sv" "$here/stub_correlator.sv" \
        "${reader_rtl[@]}" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
        > "$build/reader_$lags.build.log" 2>&1 \
        || { cat "$build/reader_$lags.build.log"; fail "build tb_capture_reader LAGS=$lags"; continue; }
    vvp -n "$build/reader_$lags.vvp" +vectors="$vectors" | tee "$build/reader_$lags.log"
    grep -q "^PASS tb_capture_reader" "$build/reader_$lags.log" || fail "tb_capture_reader LAGS=$lags"
done

# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$build/writer.vvp" "$here/tb_capture_writer.sv" \
    "$root/rtl/iqc_capture_writer.sv" "$root/rtl/iqc_sync.sv" \
    > "$build/writer.build.log" 2>&1 \
    || { cat "$build/writer.build.log"; fail "build tb_capture_writer"; }
if [ -f "$build/writer.vvp" ]; then
    vvp -n "$build/writer.vvp" | tee "$build/writer.log"
    grep -q "^PASS tb_capture_writer" "$build/writer.log" || fail "tb_capture_writer"
fi

# ----------------------------------------------------------------------------
# Writer and reader across the clocks, resets at every handshake offset
# ----------------------------------------------------------------------------

obj="$build/crossing"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$obj" --top-module tb_capture_crossing \
    "$root/rtl/iqc_align_pkg.sv" "$here/tb_capture_crossing.sv" \
    "$here/stub_aligner.sv" "$here/stub_correlator.sv" \
    "$root/rtl/iqc_capture_writer.sv" "$root/rtl/iqc_reset_sync.sv" \
    "${reader_rtl[@]}" "$here/sg13g2_slgcp_1.sv" \
    > "$build/crossing.build.log" 2>&1 \
    || { tail -30 "$build/crossing.build.log"; fail "build tb_capture_crossing"; }
if [ -x "$obj/Vtb_capture_crossing" ]; then
    "$obj/Vtb_capture_crossing" | tee "$build/crossing.log"
    grep -q "^PASS tb_capture_crossing" "$build/crossing.log" || fail "tb_capture_crossing"
fi

# ----------------------------------------------------------------------------
# Reader with the aligner and correlator
# ----------------------------------------------------------------------------

# Icarus has no concurrent assertions, so this bench runs on Verilator with a
# behavioural model of the clock gate cell.
for lags in 4 8 12; do
    obj="$build/engine_$lags"
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --Mdir "$obj" --top-module tb_capture_engine -GLAGS="$lags" \
        "$root/rtl/iqc_align_pkg.sv" "$here/tb_capture_engine.sv" \
        "$root/rtl/iqc_aligner.sv" "$root/rtl/iqc_correlator.sv" \
        "${reader_rtl[@]}" "$here/sg13g2_slgcp_1.sv" \
        > "$build/engine_$lags.build.log" 2>&1 \
        || { tail -30 "$build/engine_$lags.build.log"; fail "build tb_capture_engine LAGS=$lags"; continue; }
    "$obj/Vtb_capture_engine" +vectors="$build/vectors_$lags" | tee "$build/engine_$lags.log"
    grep -q "^PASS tb_capture_engine" "$build/engine_$lags.log" || fail "tb_capture_engine LAGS=$lags"
done

if [ "$status" -eq 0 ]; then
    echo "PASS capture unit tests"
else
    echo "FAIL capture unit tests"
fi
exit "$status"
