# LIBERTY AS SIGN-OFF READS IT
# Sign-off times the standard cells with the platform's copy of the kit's Liberty
# (revision 0.1.3), and the stages before this one with the kit's own (revision 0.1.4).
# On the routed block of the closure pass, with sign-off's parasitics, the worst path
# read -0.830 ns with the kit's files and -0.660 ns with the platform's, which is
# sign-off's figure. The ECO decides the last slack, so it reads the platform's cells.
# The SRAMs stay on the kit's files: the platform's copies give the output pins'
# max_capacitance as "6.4e-14" in a library whose unit is 1 pF, and every macro output
# then reads as over its limit (472 pins). Sign-off reads 64 fF, as the kit's files do.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set sdc_func $::env(PROJECT_ROOT)/constraints/func.sdc
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}
source $::env(PROJECT_ROOT)/flow/scripts/stage_timing.tcl

# DATABASE
read_db $::env(FLOW_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_block_wire_estimate
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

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
# session of its own, and its parasitics are read back here. Nets that a repair changes
# lose their extracted parasitics and fall back to the estimate until the next round.
proc extract_block {tag} {
  set database $::env(FLOW_DIR)/5_3_$tag.odb
  write_db $database
  exec env EXTRACT_DB=$database openroad -no_init -exit \
    $::env(PROJECT_ROOT)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/parasitics_$corner.spef
  }
}

# What the rounds must reach on extracted parasitics: setup at the slow corner in
# functional mode, hold at both corners with scan_en free (so shift paths count too),
# and the slew and capacitance limits with both scan controls free.
proc extracted_misses {} {
  set setup [sta::worst_slack -max -scene slow]
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
  set scan_mode [get_ports scan_mode]
  unset_case_analysis $scan_mode
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [concat $scan_mode $scan_enable]
  puts [format "ECO check: setup %.3f ns, hold %.3f ns (scan_en free), %d slew and capacitance misses" \
    $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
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

# CLOCK SKEW
# The tree was balanced on estimated wires, and on the extracted block its registers
# spread further. The tree stage clocks the macros late on purpose, within 0.55 ns of
# every register, and the core skew target counts them with the registers. Every group
# of registers that arrives more than 0.55 ns before the latest sink, macro or register,
# is clocked later by buffers ahead of its clock input. A group is a clock gate with its
# registers, or a leaf buffer of registers clocked directly. A group never becomes the
# latest. On the routed block of the closure pass this lifts 312 groups with 344
# buffers. This runs in the first round only.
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

proc lift_early_groups {} {
  set arrivals [dict values [clock_arrivals clk]]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set target [expr {$latest - 0.55}]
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
  set skew_buffers 0
  dict for {key entry} $groups {
    lassign $entry group earliest last
    set count [expr {min(int(ceil(($target - $earliest) / $step)), int(floor(($latest - $last) / $step)))}]
    if {$count <= 0} continue
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $group \
        -buffer_name clock_skew_delay$skew_buffers -net_name clock_skew
      incr skew_buffers
    }
    incr lifted
  }
  puts [format "ECO: clock from %.3f to %.3f ns, %d groups lifted with %d buffers" \
    [tcl::mathfunc::min {*}$arrivals] $latest $lifted $skew_buffers]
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
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
        -buffer_name clock_fanout$split -net_name clock_fanout
      incr split
    }
    puts "ECO: [$inst getName] drove $count loads, now $groups buffers"
  }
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

# A repair that stops with an error keeps the changes it has made, and the round goes
# on to route them. The error is printed.
proc repair_step {args} {
  if {[catch {uplevel 1 $args} message]} {
    puts "ECO: $args stopped: $message"
  }
}

# ROUND
# The ECO repairs on the extracted block and routes the whole block again. On the first
# routed block, a round timed its own changes on the estimate and made the worst path
# worse (-0.632 to -0.927 ns), through one small gate left driving a long rerouted net.
# A full detailed route takes about 50 minutes here, so there is one round; the
# extraction after it is the stage's report.
set max_rounds 1

# Setup is repaired with a margin for what routing the block again takes back.
set ::setup_margin 0.15
set round 0
extract_block round0
report_stage 5_3_before_eco
report_clock_tree 5_3_before_eco
while {[extracted_misses] && $round < $max_rounds} {
  incr round
  set cells_before [cell_states $block]
  set pins_before [net_pins $block]

  if {$round == 1} {
    lift_early_groups
    split_clock_fanout
    report_clock_tree 5_3_skew
  }

  # ELECTRICAL REPAIR
  # Both scan controls are freed from case analysis, as after the tree. The margin keeps
  # macro outputs clear of their 64 fF limit once the changed nets are routed again.
  set scan_controls [get_ports {scan_mode scan_en}]
  unset_case_analysis $scan_controls
  repair_step repair_design -cap_margin 10
  set_case_analysis 0 $scan_controls

  # SETUP REPAIR
  # The worst 30% of the failing endpoints, as after the tree. On the first routed block
  # the worst slack stopped moving after 200 moves, and 1,300 more took 15 minutes.
  # After the first round the session holds global routes, and rebuffering builds its
  # trees from them, which stopped a trial on a net whose route reached one of its five
  # pins (RSZ-0074). Later rounds repair by sizing and swaps alone.
  if {$round == 1} {
    repair_step repair_timing -setup -setup_margin $::setup_margin -repair_tns 30 -max_iterations 400 -verbose
  } else {
    repair_step repair_timing -setup -setup_margin $::setup_margin -repair_tns 30 -max_iterations 400 -skip_buffering -verbose
  }
  remove_rebuffer_chains "ECO round $round"

  # HOLD REPAIR
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  repair_step repair_timing -hold -hold_margin 0.05 -verbose
  delay_short_branches $round
  set_case_analysis 0 $scan_enable

  # DETAILED PLACEMENT
  # Only new and resized cells move. Every other cell is locked through legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # CHANGED NETS
  # Every net that gained, lost or moved a pin, counted for the report.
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
  if {[dict size $changed] == 0} break

  # REROUTE
  # The whole block is routed again as the route stage routes it: every signal and clock
  # wire is taken out, and global and detailed routing start afresh on the route stage's
  # layers and adjustments. Routing only the changed nets around the wires that stayed
  # gave them detours. In the trials of this ECO a fanout buffer's net with 9 loads
  # within 640 um extracted at 1.05 pF, and a rerouted leaf clock net of the integer
  # register file added 1.28 ns to its registers' clock, which broke hold by 1.3 ns.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  pin_access
  if {[catch {global_route -congestion_iterations 100 -verbose \
               -congestion_report_file $reports/5_3_eco_congestion.rpt} message]} {
    puts "ECO: global route ended with overflow ($message), routed again allowing it"
    global_route -congestion_iterations 100 -verbose -allow_congestion \
      -congestion_report_file $reports/5_3_eco_congestion.rpt
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_placement -verbose
  global_connect
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -output_maze $::env(FLOW_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1

  # Diodes added after detailed routing need the router once more for their own wires.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -output_maze $::env(FLOW_DIR)/maze.log \
      -verbose 1
    incr antenna_rounds
  }
  global_connect
  extract_block round$round
  report_stage 5_3_round$round
}
puts "ECO: $round rounds"
check_antennas -report_file $reports/5_3_eco_antennas.rpt
global_connect

write_db $::env(FLOW_DIR)/5_eco.odb

# REPORTS
# The last round's extraction is the one of the database written above.
report_stage 5_3_eco
report_clock_tree 5_3_eco
