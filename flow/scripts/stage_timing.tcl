proc report_stage {stage} {
  set reports $::env(FLOW_DIR)/reports
  file mkdir $reports

  # SLACK BY CORNER
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set worst [sta::worst_slack -$side -scene $corner]
      set total [sta::total_negative_slack -$side -scene $corner]
      puts [format "%s %-4s %-5s WNS %8.3f ns  TNS %10.2f ns" $stage $corner $check $worst $total]
    }
  }
  puts "$stage failing endpoints: [sta::endpoint_violation_count max] setup, [sta::endpoint_violation_count min] hold"

  # PATHS
  foreach group {clk cfg_clk asynchronous} {
    report_checks -path_delay max -path_group $group -group_path_count 20 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_$group.rpt
  }
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 3 > $reports/${stage}_hold_$corner.rpt
  }

  # ELECTRICAL LIMITS
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 50 \
    > $reports/${stage}_electrical.rpt
  foreach {kind count} [list slew [sta::max_slew_violation_count] \
                            capacitance [sta::max_capacitance_violation_count] \
                            fanout [sta::max_fanout_violation_count]] {
    puts "$stage $kind violations: $count"
  }
  report_design_area
}

# CLOCK ARRIVALS
# Latency at each register and macro clock pin of one clock, late arrival of the rising
# edge, which is the slow corner's.
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

proc report_clock_tree {stage} {
  foreach clock {clk cfg_clk} {
    set registers {}
    set macros {}
    dict for {pin arrival} [clock_arrivals $clock] {
      if {[string match *A_CLK $pin]} {
        lappend macros [list $pin $arrival]
      } else {
        lappend registers $arrival
      }
    }
    set registers [lsort -real $registers]
    set count [llength $registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / $count}]
    puts [format "%s %s latency at %d registers: min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
      $stage $clock $count [lindex $registers 0] $mean [lindex $registers end] \
      [expr {[lindex $registers end] - [lindex $registers 0]}]]
    foreach item $macros {
      lassign $item pin arrival
      puts [format "%s %s macro %s at %.3f ns, %+.3f ns from the register mean" \
        $stage $clock $pin $arrival [expr {$arrival - $mean}]]
    }
  }
  report_clock_skew -setup -digits 3
  report_clock_latency -digits 3
}

# EXTRACTED PARASITICS
# The kit's extraction rules, with the wire capacitance scaled to 1.12 at the slow corner
# and 0.88 at the fast one, as sign-off reads them.
proc read_extracted_parasitics {} {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef $::env(FLOW_DIR)/parasitics.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set corner_spef $::env(FLOW_DIR)/parasitics_$corner.spef
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $corner_spef
    read_spef -corner $corner $corner_spef
  }
}

# WIRE ESTIMATE
# Extraction of the routed block, with the capacitance as sign-off scales it, gave 1.3
# times the platform's estimate at the slow corner (1.4 times on nets over 0.1 pF) and
# about the estimate itself at the fast corner. Repairs use those figures, so that
# setup is not repaired short and hold is not repaired long.
# Clock nets route on Metal4 and Metal5 only, so their estimate is the mean of those two
# layers' values from the platform (0.658 ohm/um, 0.126 fF/um), with the capacitance
# scaled as sign-off scales it at each corner (1.12 slow, 0.88 fast).
# Global routes are estimated by layer. On the routed block of the closure pass (flow of
# 9a377a7), each net's extracted wire capacitance at the slow corner against its global
# route estimate on the platform's layer values was 0.97 for nets of 5 to 20 fF, 1.34
# for 20 to 100 fF and 1.51 for 100 to 300 fF (1.24 over all 98,396 nets), and the
# slack went from -0.285 ns on the global routes to -0.830 ns extracted. The long nets
# that carry the worst paths lie in the upper two ranges, so the slow corner takes 1.35
# times the platform's capacitance on Metal2 to Metal5. The fast corner keeps the
# platform's figures, within 6% of extraction there.
proc set_block_wire_estimate {} {
  set_wire_rc -signal -corner slow -resistance 2.07259E-03 -capacitance [expr {1.3 * 1.73072E-04}]
  set clock_r [expr {(6.31424E-04 + 6.84051E-04) / 2}]
  set clock_c [expr {(1.66454E-04 + 8.57431E-05) / 2}]
  set_wire_rc -clock -corner slow -resistance $clock_r -capacitance [expr {1.12 * $clock_c}]
  set_wire_rc -clock -corner fast -resistance $clock_r -capacitance [expr {0.88 * $clock_c}]
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -layer $layer -corner slow -resistance $resistance -capacitance [expr {1.35 * $capacitance}]
  }
}

# REBUFFER CHAINS
# Setup repair can string sg13g2_buf_1 rebuffer cells in series on one net and then
# give up on the path. After the tree on this block, 46 of 114 rebuffer cells stood in
# such chains, one of 30 cells that added 3.3 ns to a decode halt path. A rebuffer cell
# that drives another or is driven by one is taken out.
proc remove_rebuffer_chains {stage} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {($driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]])
        || ([llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]])} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}[lmap name $names {get_cells $name}]
  }
  puts "$stage: [llength $names] rebuffer cells in chains taken out"
}

# CLOCK SKEW LIFT
# A group is a clock gate with its registers, or a leaf buffer of registers clocked
# directly. Every group that arrives more than the window before the latest sink, macro
# or register, is clocked later by buffers ahead of its clock input, about 0.1 ns each.
# A group never becomes the latest.
proc clock_group {pin} {
  set group ""
  for {set level 0} {$level < 4} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
      return [get_pins -of_objects $cell -filter "name == CLK"]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} break
    if {$group eq ""} {
      set group $pin
    }
  }
  return $group
}

proc lift_early_groups {window tag} {
  set arrivals [dict values [clock_arrivals clk]]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set target [expr {$latest - $window}]
  set groups {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    set group [clock_group $pin]
    if {$group eq ""} continue
    set key [get_full_name $group]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $group $arrival $arrival]
    }
    lassign [dict get $groups $key] group earliest last
    dict set groups $key [list $group [expr {min($earliest, $arrival)}] [expr {max($last, $arrival)}]]
  }
  set step 0.1
  set lifted 0
  set buffers 0
  dict for {key entry} $groups {
    lassign $entry group earliest last
    set count [expr {min(int(ceil(($target - $earliest) / $step)), int(floor(($latest - $last) / $step)))}]
    if {$count <= 0} continue
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $group \
        -buffer_name clock_skew_${tag}_$buffers -net_name clock_skew_$tag
      incr buffers
    }
    incr lifted
  }
  puts [format "%s: clock from %.3f to %.3f ns, %d groups lifted with %d buffers" \
    $tag [tcl::mathfunc::min {*}$arrivals] $latest $lifted $buffers]
}

# CLOCK FANOUT
# The tree stage built the cfg_clk root with 32 loads, against the kit's fanout limit of
# 8, which binds clock nets too. Any clock buffer over the limit gets its loads split
# into groups of eight at most, in order along the block, each behind a new buffer.
proc split_clock_fanout {} {
  set split 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lmap iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      list [lindex [$iterm getAvgXY] 1] [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    }]
    set count [llength $loads]
    if {$count <= 8} continue
    set groups [expr {int(ceil($count / 8.0))}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * $count / $groups}]
      set last [expr {($group + 1) * $count / $groups - 1}]
      set pins [get_pins [lmap load [lrange $loads $first $last] {lindex $load 1}]]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -buffer_name clock_fanout$split -net_name clock_fanout
      incr split
    }
    puts "Clock fanout: [$inst getName] drove $count loads, now $groups buffers"
  }
}
