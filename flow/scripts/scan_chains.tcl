# SCAN CELLS BY CLOCK
# The last chain holds the ring's cfg_clk flops and the others the clk flops, so no chain
# mixes clocks and no lockup latch is needed. The constraints time the last scan port
# pair on cfg_clk.
set block [ord::get_db_block]
set chain_count [llength [get_ports scan_in*]]
set scan_cells [get_cells -filter "ref_name =~ sg13g2_sdf*" *]

set domains {}
set assigned 0
foreach clock {clk cfg_clk} {
  set cells [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" [all_registers -clock $clock -edge_triggered]]
  set named [lsort -index 0 [lmap cell $cells {list [get_full_name $cell] [sta::sta_to_db_inst $cell]}]]
  dict set domains $clock [lmap item $named {lindex $item 1}]
  incr assigned [llength $cells]
}
if {$assigned != [llength $scan_cells]} {
  error "[llength $scan_cells] scan flops, but only $assigned are clocked by clk or cfg_clk"
}

dict set chains_of clk [expr {$chain_count - 1}]
dict set chains_of cfg_clk 1

# ORDER BY LOCATION
# Each chain owns a horizontal strip of its clock's flops, split at the strip's median
# height. It runs east along the lower half and returns west along the upper half, so
# it starts and ends near the scan pins on the west edge.
proc sort_by_location {insts axis args} {
  set keyed [lmap inst $insts {list $inst [lindex [$inst getLocation] $axis]}]
  return [lmap item [lsort -integer -index 1 {*}$args $keyed] {lindex $item 0}]
}

proc strip_order {insts} {
  set by_height [sort_by_location $insts 1]
  set half [expr {[llength $by_height] / 2}]
  set outward [sort_by_location [lrange $by_height 0 [expr {$half - 1}]] 0]
  set back [sort_by_location [lrange $by_height $half end] 0 -decreasing]
  return [concat $outward $back]
}

# A chain must not end on a synchronizer's first stage, whose output may feed only the
# second stage. The last other flop of the strip then ends the chain.
proc is_first_stage {inst} {
  return [string match {*stage1*} [$inst getName]]
}

set chains {}
dict for {clock insts} $domains {
  set count [dict get $chains_of $clock]
  set by_height [sort_by_location $insts 1]
  set total [llength $by_height]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set strip [strip_order [lrange $by_height $first $last]]
    set end [expr {[llength $strip] - 1}]
    while {[is_first_stage [lindex $strip $end]]} {
      incr end -1
    }
    set strip [concat [lreplace $strip $end $end] [lrange $strip $end $end]]
    lappend chains [list $clock $strip]
  }
}

# STITCHING
# The clk chains are numbered from the south.
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

set enable [port_net scan_en]
set index 0
foreach chain $chains {
  lassign $chain clock insts
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $insts {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The port was tied low until now. Drop the tie cell with its net.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
  puts "Scan chain $index: $clock, [llength $insts] flops"
  incr index
}
