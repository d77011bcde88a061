#!/bin/bash
# behavioural models of the kit cells that the RTL instantiates; signoff
# takes them from the kit itself

set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/tb}
period_ns=${PERIOD_NS:-0.943}
cell_models=${CELL_MODELS:-tb/cells/ICGx2_ASAP7_75t_L.sv}
mkdir -p "$out"

passed=0
failed=0

check_run() {
  local name=$1
  local log=$2
  shift 2
  local start
  local seconds
  local last
  start=$(date +%s.%N)
  timeout 120 "$@" > "$log" 2>&1
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  last=$(grep -v "^- \|: \$finish called at" "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    printf "PASS  %-32s %6.1f s\n" "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf "FAIL  %-32s %6.1f s  %s\n" "$name" "$seconds" "$log"
    failed=$((failed + 1))
  fi
}

build() {
  local top=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
    --top-module "$top" -Mdir "$out/$top" -o "$top" "$@" > "$out/$top.build.log" 2>&1
}

benches=${*:-tile sram top}

for model in $cell_models; do
  if [ ! -f "$model" ]; then
    echo "FAIL  missing cell model $model (set CELL_MODELS)"
    failed=$((failed + 1))
    benches=""
  fi
done

tile_rtl="rtl/dne_tile.sv rtl/dne_lane.sv rtl/dne_multiplier.sv rtl/dne_adder_tree.sv
  rtl/dne_accumulator.sv rtl/dne_requantize.sv rtl/dne_clock_gate.sv"
tile_runs="random"
top_runs="workload reset_mid_packet weights_next_brick back_to_back_a back_to_back_b
  packet_errors status_results reset_min stalls layer_edges header_holds"

# tile
if [[ " $benches " == *" tile "* ]]; then
  if build dne_tile_tb tb/dne_tile_tb.sv $tile_rtl $cell_models; then
    for test in $tile_runs; do
      check_run "dne_tile:test=$test" "$out/dne_tile_tb.$test.log" \
        "$out/dne_tile_tb/dne_tile_tb" +test=$test +period_ns=$period_ns
    done
  else
    echo "FAIL  dne_tile_tb build  $out/dne_tile_tb.build.log"
    failed=$((failed + 1))
  fi
fi

# sram wrapper, four-state
if [[ " $benches " == *" sram "* ]]; then
  if iverilog -g2012 -o "$out/dne_sram_tb.vvp" tb/dne_sram_tb.sv rtl/dne_sram.sv \
      models/fakeram7_256x256.sv > "$out/dne_sram_tb.build.log" 2>&1; then
    check_run "dne_sram" "$out/dne_sram_tb.log" vvp -n "$out/dne_sram_tb.vvp"
  else
    echo "FAIL  dne_sram_tb build  $out/dne_sram_tb.build.log"
    failed=$((failed + 1))
  fi
fi

# top
if [[ " $benches " == *" top "* ]]; then
  if build dne_top_tb tb/dne_top_tb.sv rtl/*.sv models/*.sv $cell_models; then
    for test in $top_runs; do
      check_run "dne_top:test=$test" "$out/dne_top_tb.$test.log" \
        "$out/dne_top_tb/dne_top_tb" +test=$test +period_ns=$period_ns
    done
  else
    echo "FAIL  dne_top_tb build  $out/dne_top_tb.build.log"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
