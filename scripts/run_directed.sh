#!/usr/bin/env bash
# Bench runs beyond the sign-off's twelve, and the directed core-reset bench
set -euo pipefail
cd "$(dirname "$0")/.."
out=${DIRECTED_OUT:-build/directed}
rtl=${DIRECTED_RTL:-rtl}
mkdir -p "$out"
export TMPDIR=/tmp
sram_v=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json, sys; d = json.load(open('designs/iona_spmv.json')); \
print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in d['files']))" "$rtl")
tests=${*:-empty_rows}

# Build a bench; Verilator checks the RTL's assertions, and a failure stops the run
build() {
  local top=$1 bench=$2
  echo "directed: building $top from $rtl"
  verilator --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/$top" --cc --main --exe --build -j 4 \
    --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique -O1 \
    "$sram_v/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram_v/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_v/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram_v/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram_v/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $files "$bench" > "$out/$top.build.log" 2>&1 \
    || { tail -30 "$out/$top.build.log"; exit 1; }
}

build iona_spmv_tb tb/iona_spmv_tb.sv
build iona_reset_gather_tb tests/directed/iona_reset_gather_tb.sv

# Run each test, and pass only on the bench's pass line with no assertion failure
status=0
for test in $tests reset_gather; do
  log=$out/$test.log
  if [ "$test" = reset_gather ]; then
    "$out/iona_reset_gather_tb/bench" +verilator+seed+1 > "$log" 2>&1 || true
  else
    "$out/iona_spmv_tb/bench" +verilator+seed+1 +test="$test" +period_ns=8.47 > "$log" 2>&1 || true
  fi
  if grep -q "Assertion failed\|%Error" "$log"; then
    echo "directed: $test FAIL: $(grep -m1 "Assertion failed\|%Error" "$log")"
    status=1
  elif grep -q "^BENCH PASS\|^DIRECTED PASS" "$log"; then
    echo "directed: $test passed"
  else
    echo "directed: $test FAIL: $(grep -m1 "BENCH FAIL\|DIRECTED FAIL" "$log" || tail -1 "$log")"
    status=1
  fi
done
exit $status
