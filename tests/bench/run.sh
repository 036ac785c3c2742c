#!/usr/bin/env bash
# ============================================================================
# run.sh    Build the top-level testbench and run every test
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/bench/obj}
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
if [ -z "$rtl" ]; then
  rtl="rtl/iqc_align_pkg.sv rtl/iqc_solve_pkg.sv $(ls rtl/*.sv | grep -v _pkg.sv)"
fi

# The kit's clock gate model uses a UDP that Verilator cannot read, so a
# latch-based equivalent stands in for this quick run only.
cat > "$build/sg13g2_slgcp_1.sv" <<'CELL'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
CELL

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 1000 --x-initial unique --x-assign unique \
  --top-module hakeon_iqc_tb -Mdir "$build" \
  "$build/sg13g2_slgcp_1.sv" $rtl tb/models/*.v tb/hakeon_iqc_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 "%Error" "$build/build.log"
  echo "BUILD FAIL"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The sign-off runs come from design.json, and this list stands in without it.
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
[ ${#runs[@]} -gt 0 ] || runs=(
  "+test=workload"
  "+test=reset_core,status_busy"
  "+test=reset_conv,reset_conv_load,reset_conv_settle"
  "+test=reset_both +seed=3"
  "+test=bist,bist_pin_reset"
  "+test=bist_fault +mbist_fault=tx0l,tx0h,tx1l,tx1h,lb0l,lb0h,lb1l,lb1h,stat0,stat1,stat2,stat3,coef0,coef1"
  "+test=delay,delay_edge"
  "+test=phase,state_blip"
  "+test=signal,blocks_count"
  "+test=errors,errors_race"
  "+test=arbitration"
  "+test=mbist_mode,vectors +verilator+rand+reset+2 +verilator+seed+7"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Random start, e.g. BENCH_START=+verilator+rand+reset+1 for all ones
start_args=${BENCH_START:-+verilator+rand+reset+2 +verilator+seed+7}

passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/Vhakeon_iqc_tb" $start_args $run +period_ns=7.2727 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-40s %6.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-40s %6.1f s  %s\n" "$name" "$seconds" "$(grep -m 1 ERROR "$log")"
  fi
  grep "^FIGURE" "$log"
done

printf "%d passed, %d failed, %.1f s in all\n" "$passed" "$failed" "$(echo "$(date +%s.%N) - $total_start" | bc)"
[ $failed -eq 0 ]
