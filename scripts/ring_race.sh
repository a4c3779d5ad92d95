#!/usr/bin/env bash
set -uo pipefail
caller=$PWD
cd "$(dirname "$0")/.."

work=build/own/ring_race
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL ring_race  $*"
  exit 1
}

[ $# -eq 1 ] || fail "cannot run: usage scripts/ring_race.sh RTL_FOLDER"

# DESIGN
# The folder is looked up from the caller's directory first, then from the project root.
# The file order is that of design.json, with rtl/ replaced by the folder.
folder=$1
if [ -d "$caller/$folder" ] && [[ $folder != /* ]]; then
  folder=$caller/$folder
fi
[ -d "$folder" ] || fail "cannot run: no RTL folder $folder"
folder=$(cd "$folder" && pwd)
name=${folder#"$PWD"/}

for tool in verilator python3 make g++; do
  command -v "$tool" >/dev/null || fail "cannot run: no $tool"
done
for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v; do
  [ -f "$sram/$model" ] || fail "cannot run: no SRAM model $sram/$model"
done
sources=$(python3 -c "
import json, sys
for path in json.load(open('design.json'))['files']:
    print(sys.argv[1] + '/' + path.split('/', 1)[1])
" "$folder") || fail "cannot read the file list of design.json"
bench=(tb/cells/sg13g2_slgcp_1.v tb/axi_memory.sv tb/ring_driver.sv tests/ring_race_tb.sv)
for file in $sources "${bench[@]}"; do
  [ -f "$file" ] || fail "cannot run: no $file"
done
rm -rf "$work"
mkdir -p "$work"

# BUILD
start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module ring_race_tb --Mdir "$work/obj" -o bench -j "$(nproc)" -CFLAGS -O1 \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    $sources "${bench[@]}" > "$work/build.log" 2>&1; then
  grep -m5 '%Error' "$work/build.log"
  fail "cannot build the bench on $name: $(grep -m1 '%Error' "$work/build.log" || tail -1 "$work/build.log")"
fi
build_seconds=$((SECONDS - start))

# SIMULATION
start=$SECONDS
timeout 120 "$work/obj/bench" +verilator+seed+1 > "$work/bench.log" 2>&1
status=$?
run_seconds=$((SECONDS - start))
[ "$status" -eq 124 ] && fail "simulation timed out after 120 s ($name)"

# The bench's verdict is its last line before the simulator's own closing lines
verdict=$(grep -v '^- ' "$work/bench.log" | tail -1)
summary=$(grep -m1 '^SUMMARY ' "$work/bench.log" | sed 's/^SUMMARY //')
if [ "$status" -eq 0 ] && [ "$verdict" = "PASS ring_race" ] && [ -n "$summary" ] \
    && ! grep -q '%Error' "$work/bench.log"; then
  echo "PASS ring_race  $summary, build $build_seconds s, run $run_seconds s ($name)"
  exit 0
fi
grep -m5 '^FAULT\|%Error' "$work/bench.log"
case $verdict in
  "FAIL ring_race  "*) fail "${verdict#FAIL ring_race  } ($name)" ;;
  *) [ "$status" -ne 0 ] && fail "simulation stopped with status $status ($name)"
     fail "no verdict from the bench ($name)" ;;
esac
