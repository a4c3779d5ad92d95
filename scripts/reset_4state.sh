#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/own/reset_4state
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

fail() {
  echo "FAIL reset_4state  $*"
  exit 1
}

command -v iverilog >/dev/null || fail "cannot run: no iverilog"
command -v vvp >/dev/null || fail "cannot run: no vvp"
[ -f "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ] || fail "cannot run: no cell models under $kit"
rm -rf "$work"
mkdir -p "$work"

# DESIGN
# The RTL by default. A gate-level netlist given as the argument runs with the kit's cell
# models, each flop output delayed by 0.1 ns so that flops behind a clock gate do not
# sample their neighbours' new values in the same time step.
if [ $# -eq 0 ]; then
  design="RTL"
  sources=(tb/cells/sg13g2_slgcp_1.v $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
else
  [ -f "$1" ] || fail "cannot run: no netlist at $1"
  design=$(basename "$1")
  sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)buf \((Q|Q_N),/\1buf #(0.1) (\2,/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
  sources=("$1" "$work/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
fi

# SIMULATION
if ! iverilog -g2012 -DFUNCTIONAL -s reset_4state_tb -o "$work/bench.vvp" \
    tests/reset_4state_tb.sv "${sources[@]}" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    > "$work/compile.log" 2>&1; then
  grep -v 'ifnone with an edge' "$work/compile.log" | head -20
  constructs=$(grep -v 'ifnone with an edge' "$work/compile.log" | grep -i 'sorry\|error' \
    | sed -E 's/^([^:]+:[0-9]+): (sorry|error): /\1 /I; s/\.$//' | sort -u -t' ' -k2 | head -4 | paste -sd',' | sed 's/,/, /g')
  fail "Icarus cannot read the $design: $constructs"
fi
timeout 1200 vvp -n "$work/bench.vvp" > "$work/bench.log" 2>&1
[ $? -eq 124 ] && fail "simulation timed out ($design)"

if grep -q '^RESET PASS' "$work/bench.log"; then
  echo "PASS reset_4state  no control output unknown after reset, $(grep -m1 '^RESET PASS' "$work/bench.log" | sed 's/^RESET PASS //') ($design)"
  exit 0
fi
grep -m10 '^UNKNOWN' "$work/bench.log"
fail "$(grep -m1 '^RESET FAIL' "$work/bench.log" | sed 's/^RESET FAIL //' || echo 'no verdict from the bench') ($design)"
