#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/tb}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=(workload integer media loop writethrough copyback faults illegal stream reset_core reset_ring ring)
mkdir -p "$build/logs"

# CASE LIST
# Every generated case must be listed, or its run would skip it.
generated=$(ls tests/cases/*.exp | xargs -n1 basename | sed 's/\.exp$//' | sort)
listed=$(grep -v '^\s*$' tb/cases.list | sort)
if [ "$generated" != "$listed" ]; then
  echo "tb/cases.list differs from tests/cases:"
  diff <(echo "$listed") <(echo "$generated") || true
  exit 1
fi

# BUILD
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null || printf '%s\n' rtl/*_pkg.sv rtl/*.sv | awk '!seen[$0]++')
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module vdsp_tb --Mdir "$build/obj" -o bench -j "$(nproc)" \
  -CFLAGS -O1 \
  tb/cells/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  $rtl \
  tb/axi_memory.sv tb/stream_source.sv tb/stream_sink.sv tb/ring_driver.sv tb/vdsp_tb.sv \
  > "$build/build.log" 2>&1 || { grep -m5 '%Error' "$build/build.log"; exit 1; }

# RUNS
selected=("${@:-${runs[@]}}")
failed=0
total_start=$(date +%s.%N)
for run in "${selected[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/bench" "+test=$run" +verilator+seed+1 +period_ns=7.52 > "$build/logs/$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(sed -n '/^- .*Verilog \$finish/q;p' "$build/logs/$run.log" | grep -v '^FIGURE\|^- ' | tail -1)
  printf '%-14s %6.2f s  %s\n' "$run" "$seconds" "$verdict"
  grep '^FIGURE' "$build/logs/$run.log" || true
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$build/logs/$run.log"; then
    failed=$((failed + 1))
    grep -m8 '^MISS' "$build/logs/$run.log" || true
  fi
done
printf 'all runs %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
