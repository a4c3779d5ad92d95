source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/stage_timing.tcl

# SESSIONS
# Each round of the ECO runs in an openroad session of its own (ECO_ROUND = 1, 2, ...),
# on the database and extraction that the round before wrote; round 0 is the routed
# block and its extraction. The session with ECO_ROUND = final writes the stage's
# database from the last round (ECO_LAST). The rounds were first run in one session,
# and its second round stopped with a segmentation fault in the reroute of its 180
# changed nets after a first round of 700 (flow of 86aca73, not traced); a new session
# a round starts the router and the incremental global route from the database alone.
set round $::env(ECO_ROUND)
if {$round eq "final"} {
  set previous $::env(ECO_LAST)
} else {
  set previous [expr {$round - 1}]
}
read_db $::env(FLOW_DIR)/5_3_round$previous.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_block_wire_estimate
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SHIFT-MODE HOLD AT THE SCAN PORTS
# The functional constraints cut every path from scan_in and to scan_out, and hold
# scan_en by case analysis. Shift mode times them for hold from the ports with no input
# or output delay (against the tester's clock, in phase with clk and cfg_clk). The ECO
# repairs and checks hold with scan_en free, and so that its hold view also holds the
# shift mode's port paths, the port cuts are taken back for hold here, with shift
# mode's minimum budgets, and kept for setup. On the first round of the ECO (flow of
# 86aca73), sign-off read -0.018 ns of hold in shift mode at the fast corner from
# scan_in[3] to the first flop of chain 3, which the functional view had not timed.
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0:6]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0:6]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# No new sg13g2_buf_1. A net that the ECO changes is timed on the placement estimate
# until it is routed and extracted, and a rerouted net extracts at up to 2.5 times that
# estimate. In the first ECO trial on the closure pass, the fanout repair put a
# sg13g2_buf_1 ahead of six register file gate enables spread over 640 um; routed, its
# net extracted at 0.54 pF with 3.4 ns of slew, and the worst path went from -0.660 to
# -1.682 ns.
set_dont_use sg13g2_buf_1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# EXTRACTION
# Extraction drops the router's patches and leaves wires that the detailed router
# cannot read back (DRT-1010), so each state of the block is written and extracted in a
# session of its own, and its parasitics, kept under the round's name, are read back
# here. Nets that a repair changes lose their extracted parasitics and are timed on the
# placement estimate until the next round.
proc read_round_parasitics {tag} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/5_3_${tag}_$corner.spef
  }
}

proc extract_block {tag} {
  set database $::env(FLOW_DIR)/5_3_$tag.odb
  write_db $database
  exec env EXTRACT_DB=$database openroad -no_init -exit \
    $::env(PROJECT_ROOT)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    file rename -force $::env(FLOW_DIR)/parasitics_$corner.spef $::env(FLOW_DIR)/5_3_${tag}_$corner.spef
  }
  read_round_parasitics $tag
}

# What the rounds must reach on extracted parasitics: setup at the slow corner in
# functional mode, hold at both corners with scan_en free (so shift paths count too),
# the slew and capacitance limits with both scan controls free, and the clock pins'
# slew within the clock limit.
proc extracted_misses {} {
  set setup [sta::worst_slack -max -scene slow]
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
  set scan_mode [get_ports scan_mode]
  unset_case_analysis $scan_mode
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [concat $scan_mode $scan_enable]
  set clock_slew [dict size [slow_clock_pins $::clock_slew_limit]]
  puts [format "ECO check: setup %.3f ns, hold %.3f ns (scan_en free), %d slew and capacitance misses, %d clock nets with pins over %.2f ns of slew" \
    $setup $hold $electrical $clock_slew $::clock_slew_limit]
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0 || $clock_slew > 0}]
}

# LAYOUT BEFORE EACH ROUND
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# CLOCK SLEW
# Sign-off holds every register and macro clock pin to 150 ps of slew at the typical
# corner. The flow times the slow and fast corners only; on the third pass (07763d7) the
# pin over the limit read 0.277 ns slow against 0.231 ns typical, so 0.15 ns typical is
# about 0.18 ns slow, the limit here. That pin, a register, hung on a net on which one
# sg13g2_buf_16 drove four leaf buffers beside it and two leaf buffers and the register
# 600 to 800 um away, on 1,252 um of wire.
# Only clock pins of registers, clock gates and macros count, as in sign-off's check.
# The first trial of this round also split nets where a buffer input was over the
# limit: it split the clock root between the port buffer and the gated tree, which made
# that whole tree 0.11 ns later on extracted wires and cost the paths from it to the
# ungated tree as much.
proc iterm_pin {iterm} {
  return [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
}

proc clock_net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set cell [[$driver getInst] getName]
  if {[$net getSigType] eq "CLOCK"
      || [regexp {^(clkbuf_|clock_|delaybuf_|macro_clock_delay|clkload)} $cell]} {
    return $driver
  }
  return ""
}

# The register, gate and macro clock pins over the limit, with their net.
proc slow_clock_pins {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [clock_net_driver $net] eq ""} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] ni {CLK A_CLK}} continue
      set pin [iterm_pin $iterm]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        dict lappend over [$net getName] [list $iterm $slew]
      }
    }
  }
  return $over
}

# The pins over the limit on a net get a buffer of their own, placed at their centre.
proc buffer_slow_clock_pins {limit round} {
  set buffers 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {name loads} [slow_clock_pins $limit] {
    set sx 0
    set sy 0
    set worst 0
    foreach load $loads {
      lassign $load iterm slew
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set worst [expr {max($worst, $slew)}]
    }
    set count [llength $loads]
    set location [list [expr {$sx / $count / double($dbu)}] [expr {$sy / $count / double($dbu)}]]
    puts [format "Clock slew: %s, %d clock pins up to %.3f ns behind a buffer at %s um" $name $count $worst $location]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $loads {iterm_pin [lindex $load 0]}] \
      -location $location -buffer_name clock_slew_${round}_$buffers -net_name clock_slew_$round
    incr buffers
  }
  puts "ECO round $round: $buffers clock buffers for slew"
}

# HOLD DELAY CELLS ON SETUP PATHS
# Hold repair before the routes were extracted put delay cells on paths that now miss
# setup: on the third pass, two sg13g2_dlygate4sd3_1 added 1.48 ns to the worst path
# (I-cache state to sweep set, -0.704 ns). A delay cell on a failing setup path is taken
# out where the hold slack through it, with scan_en free and at both corners, exceeds
# its own least delay by 0.1 ns. Cells are taken out one at a time, so that each
# decision sees the ones before it.
proc drop_idle_delay_cells {round} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set dropped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_dlygate4sd* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set input [get_pins $name/A]
    set output [get_pins $name/X]
    set setup [get_property $output slack_max]
    if {![string is double -strict $setup] || $setup >= 0} continue
    set hold [get_property $output slack_min]
    if {![string is double -strict $hold]} continue
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {$hold - $delay > 0.1} {
      remove_buffers [get_cells $name]
      incr dropped
    }
  }
  set_case_analysis 0 $scan_enable
  puts "ECO round $round: $dropped delay cells taken off failing setup paths"
}

# REMAINING HOLD MISSES
# Hold repair buffers a pin where a short and a long path meet, as at the macro address
# pins, and stops when the long path has no setup slack left. A delay cell then goes on
# the short branch, before the pin of the hold path with the most setup slack.
proc delay_short_branches {round} {
  set hold_delays 0
  foreach endpoint [sta::endpoints] {
    for {set attempt 0} {$attempt < 3} {incr attempt} {
      set slack [get_property $endpoint slack_min]
      if {$slack eq "" || $slack >= 0} break
      set path [sta::vertex_worst_slack_path [lindex [$endpoint vertices] 0] min]
      set best ""
      set best_setup 1.0
      foreach pin [$path pins] {
        if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup > $best_setup} {
          set best $pin
          set best_setup $setup
        }
      }
      if {$best eq ""} break
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $best \
        -buffer_name hold_delay_${round}_$hold_delays -net_name hold_delay_$round
      incr hold_delays
    }
  }
  puts "ECO round $round: $hold_delays delay cells on short branches"
}

# LOCKED LEGALIZATION
# Every cell that is placed as in the routed block, with its master, stays where it is;
# new and resized cells are legalized around them. The nets of every cell that is new,
# resized or moved are then estimated again by placement, except clock nets, which keep
# their extraction (a clock pin's register does not move, being locked).
proc legalize_changed_cells {block cells_before tag} {
  set locked {}
  set before [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [$inst getLocation]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $cells_before $name] 1] eq [$inst getLocation]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  set total 0
  set farthest 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [dict get $before $name] x0 y0
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}]
    if {$distance > 0} {
      incr moved
      set total [expr {$total + $distance}]
      set farthest [expr {max($farthest, $distance)}]
    }
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [clock_net_driver $net] ne ""} continue
      dict set nets [$net getName] $net
    }
  }
  foreach net [dict values $nets] {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "ECO: net [$net getName] not found in the timing graph"
    }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
  puts [format "%s: legalization moved %d cells by %.1f um in all, %.1f um at most; %d nets of new, resized or moved cells estimated again" \
    $tag $moved $total $farthest [dict size $nets]]
}

# A repair that stops with an error keeps the changes it has made, and the round goes
# on to route them. The error is printed.
proc repair_step {args} {
  if {[catch {uplevel 1 $args} message]} {
    puts "ECO: $args stopped: $message"
  }
}

# ROUND
# The ECO repairs on the extracted block and routes again only the nets that the repairs
# changed, around the wires and global routes of all others.
# History of the method. On the closure pass (flow of 9a377a7), a round of 1,848 changed
# nets gave some of them detours, and routing the whole block again from a new global
# route moved the long nets of the integer pipes (-0.660 to -1.224 ns). On the third
# pass (07763d7) a round of 65 sized cells and 15 hold buffers read -0.014 ns with the
# changed nets on the placement estimate, and -1.304 ns once its 318 changed nets had
# been routed by a new global route of the whole block (with congestion allowed) and
# extracted: the buffer before the worst path's NAND gate drove 0.64 pF.
# The round therefore keeps the block's global routes: the incremental global route is
# opened on the routed database before any edit and closed after legalization, which
# routes only the nets whose pins changed or moved. The repairs time each changed net on
# the calibrated placement estimate and every other net on its extraction. The changed
# nets' wires are destroyed, and the detailed router routes them in the free tracks
# along their new guides. Each round is extracted, and the next one repairs what the
# routes took back. On the rebuilt third pass the first round took the routed block
# from -0.704 to -0.145 ns, with no hold, slew or capacitance miss (flow of the commit
# that brought in the locked legalization). The second round of that run repaired the
# result to +0.104 ns on the estimate, found 180 changed nets, and stopped with a
# segmentation fault in the reroute of those nets (destroying their wires or closing the
# incremental global route; not traced). Each round now has a session of its own (see
# SESSIONS above).
# Every round repairs setup with 0.1 ns of margin. On the rebuilt third pass (flow of
# d1f8181) a second round with 0.25 ns, the loss that the first round had measured
# (+0.102 ns on the estimate, -0.159 ns extracted), changed 523 nets, and their detailed
# route stood at 2,321 violations after six iterations and was stopped. With 0.1 ns the
# second round changed 191 nets, which routed clean, and read +0.004 ns extracted.
set ::setup_margin 0.1
# The first trial of this round repaired hold with 0.05 ns of margin and read -0.024 ns
# at the fast corner once routed and extracted.
set ::hold_margin 0.08
set ::clock_slew_limit 0.18

read_round_parasitics round$previous
if {$round eq "1"} {
  report_stage 5_3_before_eco
  report_clock_tree 5_3_before_eco
}
set misses [extracted_misses]
# The session's outcome, which the stage's driver reads: the round written, or the
# round whose extraction met every target.
set outcome ""
if {$round eq "final"} {
  puts "ECO: the stage ends on round $previous"
  check_antennas -report_file $reports/5_3_eco_antennas.rpt
  global_connect
  write_db $::env(FLOW_DIR)/5_eco.odb
  # REPORTS
  # The last round's extraction is the one of the database written above.
  report_stage 5_3_eco
  report_clock_tree 5_3_eco
  set outcome "final $previous"
} elseif {!$misses} {
  puts "ECO: round $previous met every target; no round $round"
  set outcome "met $previous"
} else {
  set cells_before [cell_states $block]
  set pins_before [net_pins $block]

  global_route -start_incremental -resistance_aware
  # Buffers are legalized as they are inserted, which needs the detailed placer's grid
  # of this session (without it, insert_buffer stopped with a floating point exception
  # in Opendp::pointOffMacro). The placement is legal, so this moves nothing.
  detailed_placement
  # Nets that a repair changes are estimated by placement, with the calibrated wire
  # values of the route stage, and the others keep their extracted parasitics, read
  # again over the estimate. The global routes of changed nets are not used for timing:
  # a cell that legalization moves keeps the global route of its old place until the
  # incremental route closes, and the diodes of an antenna repair are missing from the
  # global routes (a repair on them stopped with RSZ-0074, route found to 4 of 5 pins,
  # in a trial of the second round). The global routes are estimated first all the
  # same: a buffer that a repair takes out joins the global routes of its two nets, and
  # on routes read from the detailed wires alone that stopped with GRT-0703 (no segment
  # at the pin position) at the first delay cell taken out.
  estimate_parasitics -global_routing
  estimate_parasitics -placement
  read_round_parasitics round$previous

  # CLOCK SLEW
  buffer_slow_clock_pins $::clock_slew_limit $round

  # DELAY CELLS ON SETUP PATHS
  drop_idle_delay_cells $round

  # ELECTRICAL REPAIR
  # Both scan controls are freed from case analysis, as after the tree. The margins
  # keep macro pins clear of their limits (64 fF out, 0.595 ns in) once the changed nets
  # are routed again.
  set scan_controls [get_ports {scan_mode scan_en}]
  unset_case_analysis $scan_controls
  repair_step repair_design -cap_margin 20 -slew_margin 20
  set_case_analysis 0 $scan_controls

  # SETUP AND HOLD REPAIR, LEGALIZATION
  # Setup is repaired by sizing, pin swaps and buffering on every failing endpoint, then
  # hold. Legalization then places the new and resized cells with every other cell
  # locked, so that the reroute stays small. Moving a cell does not change the timing
  # graph's parasitics (a cell moved by 60 um in a trial session left the worst slack
  # as it was), so the nets of every cell that was added, resized or moved are estimated
  # again after legalization, and the next pass repairs what the moves cost. In the
  # first trial of this round the moved cells kept the parasitics of their old places:
  # the legalizer moved 180 cells by 2,256 um in all and one by 152 um, and paths that
  # the repair had met by 0.05 ns read -0.3 to -0.5 ns once routed and extracted. In the
  # second trial, with no cell locked, legalization moved 1,344 cells and the reroute of
  # 2,795 changed nets left 896 routing violations after five iterations of about five
  # minutes each.
  for {set pass 1} {$pass <= 3} {incr pass} {
    repair_step repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -max_iterations 400 \
      -verbose
    remove_rebuffer_chains "ECO round $round"
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    repair_step repair_timing -hold -hold_margin $::hold_margin -verbose
    if {$pass == 3} {
      delay_short_branches $round
    }
    set_case_analysis 0 $scan_enable
    legalize_changed_cells $block $cells_before "ECO round $round, pass $pass"
    report_stage 5_3_round${round}_pass${pass}
  }
  check_placement -verbose

  # CHANGED NETS
  # Every net that gained, lost or moved a pin.
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  puts "ECO round $round: [dict size $changed] nets changed"

  # REROUTE
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental -resistance_aware \
    -congestion_report_file $reports/5_3_eco_congestion_$round.rpt
  if {[dict size $changed] > 0} {
    detailed_route -output_drc $reports/5_3_eco_drc_$round.rpt -output_maze $::env(FLOW_DIR)/maze.log \
      -drc_report_iter_step 5 -verbose 1
  }

  # Diodes added after detailed routing need the router once more for their own wires.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $reports/5_3_eco_drc_$round.rpt -output_maze $::env(FLOW_DIR)/maze.log \
      -verbose 1
    incr antenna_rounds
  }
  global_connect
  extract_block round$round
  report_stage 5_3_round$round
  report_clock_tree 5_3_round$round
  set outcome "round $round"
}
set file [open $::env(FLOW_DIR)/5_3_eco_outcome w]
puts $file $outcome
close $file
