source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl

set database $::env(FLOW_DIR)/6_final.odb
read_db $database
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLOP
set clock_of {}
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
foreach clock {clk cfg_clk} {
  foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" [all_registers -clock $clock -edge_triggered]] {
    dict lappend clock_of [sta::sta_to_db_inst $cell] $clock
  }
}

# SCAN PATH
# The stops reached from a net through buffers, delay cells and inverters, which timing
# repair may have put on a scan link: scan data pins of scan flops and the chain's own
# scan output. Other ports are passed over, because a flop inside a chain may also drive
# a functional output.
proc scan_stops {net scan_out} {
  set stops {}
  set queue [list [list $net 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions cells
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend stops [list port $bterm $inversions $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend stops [list flop $inst $inversions $cells]
      } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate|dlyhold)} $master]} {
        set inverting [string match sg13g2_inv_* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + $inverting}] [expr {$cells + 1}]]
          }
        }
      }
    }
  }
  return $stops
}

# CHAINS
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [$block findBTerm "scan_out\[[expr {$chain_count - 1}]\]"] eq "NULL"} {
  error "the block has $chain_count scan inputs and no matching scan outputs"
}

set chains {}
set traced 0
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  set buffers 0
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      error "chain $index: unconnected after [llength $flops] flops"
    }
    set stops [scan_stops $net $scan_out]
    if {[llength $stops] != 1} {
      error "chain $index: [llength $stops] scan stops on net [$net getName] after [llength $flops] flops"
    }
    lassign [lindex $stops 0] kind object inverting cells
    incr buffers $cells
    incr inversions $inverting
    if {$kind eq "port"} break
    lappend flops $object
    if {[llength $flops] > [llength $scan_flops]} {
      error "chain $index: loops back on itself"
    }
    set net [[$object findITerm Q] getNet]
  }

  set clocks {}
  foreach flop $flops {
    if {![dict exists $clock_of $flop]} {
      error "chain $index: [$flop getName] is clocked by neither clk nor cfg_clk"
    }
    foreach clock [dict get $clock_of $flop] {
      dict incr clocks $clock
    }
  }
  if {[dict size $clocks] != 1} {
    error "chain $index mixes clocks: $clocks"
  }
  lappend chains [list $index $scan_in $scan_out [dict keys $clocks] [llength $flops] $buffers \
    [expr {$inversions % 2 ? "yes" : "no"}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr traced [llength $flops]
  puts "Scan chain $index: [dict keys $clocks], [llength $flops] flops, $buffers buffers, $inversions inverters"
}
if {$traced != [llength $scan_flops]} {
  error "the chains hold $traced flops, but the block has [llength $scan_flops] scan flops"
}

# SHIFT CLOCKS
# Both clocks of the shift constraints, which must share one period and waveform.
set period [get_property [get_clocks clk] period]
if {[get_property [get_clocks cfg_clk] period] != $period || [[get_clocks cfg_clk] waveform] ne [[get_clocks clk] waveform]} {
  error "the shift constraints clock cfg_clk and clk differently"
}
set scan_masters [lsort -unique [lmap cell $scan_flops {get_property $cell ref_name}]]
set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 4}]]

# DOCUMENT
proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq {}} {
      lappend lines $rule
      continue
    }
    lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set chain_rows [lmap chain $chains {lrange $chain 0 6}]
# The database escapes the brackets of instance names, which the netlists do not.
set end_rows [lmap chain $chains {
  list [lindex $chain 0] "``[string map {\\ {}} [lindex $chain 7]]``" "``[string map {\\ {}} [lindex $chain 8]]``"
}]
set period_text [format %g $period]

# The source is named from the project's root, so that the view is the same in any checkout.
set source_name [string map [list "$::env(PROJECT_ROOT)/" ""] $database]
set text [subst {.. Generated by flow/scripts/handoff_scan.tcl from $source_name. Do not edit.

VDSP scan chains
================

The block has [llength $scan_flops] mux-scan flops ([join $scan_masters {, }]) on $chain_count chains.
Each chain runs from its scan input port through the scan data input (SCD) of each of its
flops, from the output Q of one flop to the SCD of the next, to its scan output port. A
chain holds the flops of one clock only, so no chain needs a lockup latch. The tables
below were traced from the routed block. The buffer count covers the buffers, delay cells
and inverters on the scan links, and an inverting chain delivers its data inverted.

Chains
------

[rst_table {Chain {Scan input} {Scan output} Clock Flops Buffers Inverting} $chain_rows]

The first flop of each chain is the one next to its scan input.

[rst_table {Chain {First flop} {Last flop}} $end_rows]

Shift protocol
--------------

Both clocks are pulsed together, in phase, with a period of $period_text ns during shift and
capture. The test holds the control ports as below. A full load or unload takes $longest
shift cycles, the length of the longest chain.

[rst_table {Port Setting} [list \
  {scan_mode {held at 1 for the whole test}} \
  {scan_en {1 to shift, 0 to capture}} \
  {rst_n {held at 1 (inactive) during shift}} \
  {cfg_rst_n {held at 1 (inactive) during shift}} \
  [list clk "$period_text ns period"] \
  [list cfg_clk "$period_text ns period, in phase with clk"]]]

With scan_mode high every clock gate is enabled and both resets reach their flops
straight from the ports, bypassing the reset synchronizers. The resets must therefore be
held inactive for the whole shift. The port timing of this mode is given by the shift
constraints of this hand-off.
}]

set out $::env(HANDOFF_DIR)/vdsp_scan.rst
set file [open $out.tmp w]
puts -nonewline $file $text
close $file
file rename -force $out.tmp $out
