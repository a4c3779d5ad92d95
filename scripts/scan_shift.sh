#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/3_place.odb}
work=build/own/scan_shift
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
name=$(basename "$database")

fail() {
  echo "FAIL scan_shift  $*"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v "$tool" >/dev/null || fail "cannot run: no $tool"
done
[ -f "$database" ] || fail "cannot run: no database at $database"
[ -f "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ] || fail "cannot run: no cell models under $kit"
rm -rf "$work"
mkdir -p "$work"

# NETLIST AND CHAIN LENGTHS
# Each chain is traced back from its scan output through the scan data pins and any
# buffers, and must end at the scan input of the same number.
cat > "$work/chains.tcl" <<'EOF'
read_db $::env(DATABASE)
set block [ord::get_db_block]
write_verilog $::env(WORK)/netlist.v

# The driver of a net through buffers, as {port NAME} or {cell INSTANCE}
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none undriven}
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none unconnected}
}

set lengths [open $::env(WORK)/lengths w]
set limit [llength [$block getInsts]]
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind source
  set length 0
  while {$kind eq "cell" && [$source findITerm SCD] ne "NULL" && $length < $limit} {
    incr length
    lassign [source_of [[$source findITerm SCD] getNet]] kind source
  }
  if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
    if {$kind eq "cell"} {
      set source [$source getName]
    }
    error "chain $chain ends at $source after $length flops, not at scan_in\[$chain\]"
  }
  puts $lengths "+length$chain=$length"
}
close $lengths
EOF
DATABASE=$database WORK=$work timeout 600 openroad -no_init -exit "$work/chains.tcl" > "$work/chains.log" 2>&1 \
  || fail "cannot trace the chains: $(grep -m1 -i 'error' "$work/chains.log")"
chains=$(wc -l < "$work/lengths")
[ "$chains" -eq 8 ] || fail "$chains scan chains in $name, 8 expected"

# CELL MODELS
# Icarus gives the kit's flops no clock-to-output delay, so a flop behind more clock
# buffers than its neighbour can sample the neighbour's new value. A run-time copy of
# the models delays every flop output by 0.1 ns to avoid that race.
sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)buf \((Q|Q_N),/\1buf #(0.1) (\2,/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/bench.vvp" \
  tests/scan_shift_tb.sv "$work/netlist.v" \
  "$work/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  > "$work/compile.log" 2>&1 || fail "cannot compile: $(grep -m1 -v 'ifnone with an edge' "$work/compile.log")"
timeout 1800 vvp -n "$work/bench.vvp" $(cat "$work/lengths") > "$work/bench.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation timed out"

lengths=$(sed 's/.*=//' "$work/lengths" | sort -n | sed -n '1p;$p' | paste -sd' ')
if grep -q '^SCAN PASS' "$work/bench.log"; then
  echo "PASS scan_shift  $chains chains of ${lengths/ / to } flops, each pattern arrived after exactly its length ($name)"
  exit 0
fi
grep -m10 '^MISS' "$work/bench.log"
fail "$(grep -m1 '^SCAN FAIL' "$work/bench.log" | sed 's/^SCAN FAIL //' || echo 'no verdict from the bench') ($name)"
