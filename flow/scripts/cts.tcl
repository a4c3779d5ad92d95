source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/stage_timing.tcl

# DATABASE
read_db $::env(FLOW_DIR)/3_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_block_wire_estimate
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets route on Metal4 and Metal5 only, and are estimated on those layers
# (set_block_wire_estimate). The platform's clock estimate of 2.49 ohm/um is four times
# what Metal4 and Metal5 have (0.63 and 0.68 ohm/um): on the first routed block the tree
# read 3.96 ns of mean latency on the estimate and 3.26 ns extracted, and the builder
# balanced its branches against wires that did not exist.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# CLOCK GATE CLONES
# A stage gate serves up to 300 registers spread over a millimetre. The tree under it
# then has six or seven levels, and the gate is clocked that much earlier than its
# registers, which takes the same time from the enable path. Each gate is therefore
# cloned, one clone for every group of at most eight of its registers within 100 um,
# and a clone shares the gate's clock, enable and test enable. Each clone drives one
# leaf buffer at the centre of its group (CLOCK GROUPS below), so that every gated
# register sits two cells behind the tree.
# Release 1.0 cloned for every 16 registers within 200 um and let the tree builder put
# a tree of two levels of sg13g2_buf_16 under each clone: 2,507 buffers of the largest
# size under 877 clones, most of the 58.8 mW of clock power on the workload. A clone
# driving its group's leaf buffers over 200 um instead spread the registers' clock over
# 0.99 ns (slow corner, placement estimate), since the clone's own output is weak; with
# one leaf beside each clone the spread was 0.33 ns.
set group_size 8
set group_span [expr {int(100.0 * [$block getDbUnitsPerMicron])}]

proc split_by_location {iterms size span} {
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list $iterm {*}[$iterm getAvgXY]}]
  set xs [lmap point $points {lindex $point 2}]
  set ys [lmap point $points {lindex $point 3}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $size && max($width, $height) <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 2 : 3}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x_pin y_pin
    incr x $x_pin
    incr y $y_pin
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set clock_gates $gates
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set sinks [lmap iterm [$gated_net getITerms] {
    if {$iterm eq $output} continue
    set iterm
  }]
  set groups [split_by_location $sinks $group_size $group_span]
  $gate setLocation {*}[centroid [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      $sink disconnect
      $sink connect $clone_net
    }
    $clone setLocation {*}[centroid $group]
    $clone setPlacementStatus PLACED
    lappend clock_gates $clone
  }
}
puts "Clock gates: [llength $gates], with clones: [llength $clock_gates]"

# SCAN CONTROL BUFFERS
# scan_mode reaches the test enable of every clock gate and scan_en the scan enable of
# every flop. Placement leaves both unbuffered, since the gates are cloned only here: a
# tree built before the clones left one buffer driving a gate 590 um away, at 2.6 ns of
# slew. Each port now drives one buffer beside its pin, and electrical repair below
# builds the tree under it from the final gate and flop locations.
foreach port_name {scan_mode scan_en} {
  set port [$block findBTerm $port_name]
  set port_net [get_nets [[$port getNet] getName]]
  set loads [get_pins -of_objects $port_net -filter "direction == input"]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {[ord::dbu_to_microns [$box xMax]] + 15.0}] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location $location \
    -buffer_name ${port_name}_port_buffer -net_name ${port_name}_buffered
  set left [llength [get_pins -of_objects [get_nets [[$port getNet] getName]] -filter "direction == input"]]
  puts "Scan control $port_name: [llength $loads] loads behind one buffer, $left left on the port"
}

# CLOCK GROUPS
# Every register of clk hangs on a leaf buffer (sg13g2_buf_4) that drives at most eight
# registers within 100 um, the kit's fanout limit, and every leaf hangs on a group head:
# a clock gate clone for gated registers, and for the others an sg13g2_buf_1, whose
# delay with one leaf beside it is within 0.05 ns of the gate's at the slow corner
# (Liberty tables: 0.21 against 0.25 ns at 15 fF and 0.1 ns of input slew). The tree
# builder then sees the heads and the macros as its sinks, all of one depth, and needs
# no delay chains to balance gated against free registers. Release 1.0 balanced them
# with 245 delay buffers and 394 dummy loads, all of the largest sizes.
proc iterm_pin {iterm} {
  return [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
}

proc centroid_um {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [centroid $iterms] {expr {double($value) / $dbu}}]
}

set leaf_count 0
proc add_leaf {iterms} {
  set name clock_leaf$::leaf_count
  incr ::leaf_count
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $iterms {iterm_pin $iterm}] \
    -location [centroid_um $iterms] -buffer_name $name -net_name clock_leaf]
  return [[sta::sta_to_db_inst $buffer] findITerm A]
}

foreach gate $clock_gates {
  set output [$gate findITerm GCLK]
  set sinks [lmap iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    set iterm
  }]
  add_leaf $sinks
}
set gated_leaves $leaf_count

set clock_net [[$block findBTerm clk] getNet]
set free {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getType] ne "CORE" || [$master getName] eq "sg13g2_slgcp_1"} continue
  lappend free $iterm
}
# Each macro is a group of its own, so that its clock pin sits at the registers' depth.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend macro_pins $iterm
  }
}
set head_count 0
foreach group [concat [split_by_location $free $group_size $group_span] [lmap pin $macro_pins {list $pin}]] {
  set leaf [add_leaf $group]
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [iterm_pin $leaf] -location [centroid_um $group] \
    -buffer_name clock_head$head_count -net_name clock_head
  incr head_count
}
puts "Clock groups: [llength $clock_gates] gates with a leaf each, [llength $free] other registers\
  and [llength $macro_pins] macros in $head_count groups with [expr {$leaf_count - $gated_leaves}] leaves, [llength [$clock_net getITerms]] pins on clk"

# CLOCK TREE
# The builder works on the clock nets only (-clk_nets): heads, gates and macros are its
# sinks, in clusters of eight at most, the kit's fanout limit, within 150 um. The clock
# enters on the west edge and reaches sinks 3.5 mm away; the trunk takes a buffer every
# 500 um. Cluster buffers are sg13g2_buf_8 and the levels above them sg13g2_buf_16, a
# few hundred cells in all. With sg13g2_buf_4 and sg13g2_buf_8 there (flow run of
# b777132) the extracted clock wires of the crowded pipe region held twice the estimated
# capacitance (a cluster net of 417 um read 112 fF against 57 fF estimated, a level-3 net
# 304 fF), the buffers driving them slewed at 0.25 to 0.38 ns, and the registers' clock
# spread from 0.42 ns on the global routes to 0.73 ns extracted.
clock_tree_synthesis \
  -clk_nets {clk cfg_clk} \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 150 \
  -sink_clustering_buffer sg13g2_buf_8 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 150 \
  -distance_between_buffers 500 \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]

# CLOCK FANOUT
# The builder left the cfg_clk root driving 32 loads on the closure pass, against the
# fanout limit of 8.
split_clock_fanout
estimate_parasitics -placement

# CLOCK ENTRY
# The builder puts each root buffer among the sinks, 1.8 mm from the pin for clk, and
# its wire repair puts an sg13g2_buf_16 somewhere on that wire, leaving the port to drive
# the rest: release 1.0 showed the chip 179 fF on clk and 80 fF on cfg_clk (slow corner
# timing model). Such wire buffers become sg13g2_buf_8, an sg13g2_buf_4 beside each
# clock pin now takes the port (3.7 fF of input), and sg13g2_buf_8 repeaters every 600
# um or less carry the clock from it to the first buffer.
foreach port_name {clk cfg_clk} {
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  while {[llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[string match clkbuf_* [$buffer getName]] || [$buffer findITerm X] eq "NULL"} break
    puts "Clock entry $port_name: [$buffer getName] ([[$buffer getMaster] getName]) made sg13g2_buf_8"
    replace_cell [get_cells [$buffer getName]] sg13g2_buf_8
    set net [[$buffer findITerm X] getNet]
  }
  # A resized cell leaves the placement parasitics inconsistent (EST-0104 at the next
  # insert_buffer) until they are estimated again.
  estimate_parasitics -placement
  set box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {[ord::dbu_to_microns [$box xMax]] + 10.0}]
  set pin_y [ord::dbu_to_microns [$box yMin]]
  lassign [centroid_um [[$port getNet] getITerms]] root_x root_y
  set distance [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
  set repeaters [expr {max(0, int(ceil($distance / 600.0)) - 1)}]
  for {set index $repeaters} {$index >= 0} {incr index -1} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set location [list [expr {$pin_x + $share * ($root_x - $pin_x)}] [expr {$pin_y + $share * ($root_y - $pin_y)}]]
    set loads [get_pins -of_objects [get_nets [[$port getNet] getName]] -filter "direction == input"]
    if {$index > 0} {
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location \
        -buffer_name ${port_name}_repeater$index -net_name ${port_name}_trunk
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
        -buffer_name ${port_name}_entry -net_name ${port_name}_entry
    }
  }
  puts [format "Clock entry %s: first buffer %.0f um from the pin, %d repeaters" $port_name $distance $repeaters]
}
estimate_parasitics -placement

# CLOCK NET TYPE
# Nets made by insert_buffer are signal nets. Every net of the clock network, from each
# clock port through buffers and gates down to the registers and macros, is marked as a
# clock net, so that the router gives all of them the clock layers, as the estimate here
# assumed.
set clock_nets 0
foreach port_name {clk cfg_clk} {
  set queue [list [[$block findBTerm $port_name] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    $net setSigType CLOCK
    incr clock_nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf_[0-9]+|slgcp_1)$} [[$inst getMaster] getName]]} continue
      if {[[$iterm getMTerm] getName] ni {A CLK}} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "Clock nets: $clock_nets"

# GATED AND FREE REGISTERS
# The mean clock arrival of each kind, for the stage log.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
set gated {}
set free {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[behind_gate [$inst findITerm [get_property $pin lib_pin_name]]]} {
    lappend gated $arrival
  } else {
    lappend free $arrival
  }
}
foreach group {gated free} {
  set values [set $group]
  puts [format "Clock at %s registers and macros: %d, mean %.3f ns, %.3f to %.3f ns" $group [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
estimate_parasitics -placement
write_db $::env(FLOW_DIR)/4_1_tree.odb

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which exists only
# now that the tree is built.
set ::clock_tree_built 1
source $sdc_func
report_clock_tree 4_1_tree

# ELECTRICAL REPAIR
# The clock gate clones leave each enable and test enable driving many gates. Test
# enable is held by case analysis, and repair passes over held nets, so both scan
# controls are freed for this step. The Liberty slew limit of 2.5 ns leaves slow nets
# to the much slower setup repair, so this step works to 0.75 ns, which the
# constraints do not carry.
set scan_controls [get_ports {scan_mode scan_en}]
unset_case_analysis $scan_controls
set_max_transition 0.75 [current_design]
repair_design -cap_margin 30 -max_wire_length 800
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
set_case_analysis 0 $scan_controls

# MACRO CLOCKS
# Each macro hangs on a head and a leaf of its own, at the registers' depth. A macro
# sits between its address registers and its output registers, and the tighter side
# sets whether it should be clocked earlier or later. Only later is open here: every
# sg13g2_buf_2 added ahead of the clock pin moves it by about 0.1 ns (Liberty: 0.13 to
# 0.16 ns at 0.02 to 0.1 ns of input slew, lighter loads at the pin). A move never takes the other side below
# zero slack, since repair can shorten the logic before a macro but not its read time.
# The macro stays within 0.55 ns of every register, inside the skew limit of 0.6 ns.
proc worst_slack_at {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set step 0.1
set skew_window 0.55
set register_arrivals {}
set macro_arrivals {}
dict for {pin arrival} [clock_arrivals clk] {
  if {[string match *A_CLK $pin]} {
    dict set macro_arrivals $pin $arrival
  } else {
    lappend register_arrivals $arrival
  }
}
set earliest [expr {[tcl::mathfunc::max {*}$register_arrivals] - $skew_window}]
set latest [expr {[tcl::mathfunc::min {*}$register_arrivals] + $skew_window}]

set delay_count 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set loads {}
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    lappend loads {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  }
  set write_slack [worst_slack_at $inputs]
  set read_slack [worst_slack_at $loads]
  set arrival [dict get $macro_arrivals [get_full_name $macro]/A_CLK]
  set moves [expr {int(round(($read_slack - $write_slack) / 2.0 / $step))}]
  set moves [expr {min($moves, max(0, int(floor($read_slack / $step))))}]
  set moves [expr {max($moves, -max(0, int(floor($write_slack / $step))))}]
  set moves [expr {min($moves, int(floor(($latest - $arrival) / $step)))}]
  set moves [expr {max($moves, int(ceil(($earliest - $arrival) / $step)))}]

  set added 0
  for {} {$moves > 0} {incr moves -1} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins -of_objects $macro -filter "name == A_CLK"] \
      -buffer_name macro_clock_delay$delay_count -net_name macro_clock
    incr delay_count
    incr added
  }
  puts [format "Macro %s: clock at %.3f ns, write slack %.3f ns, read slack %.3f ns, %d delay buffers added" \
    [get_full_name $macro] $arrival $write_slack $read_slack $added]
}
detailed_placement
estimate_parasitics -placement
report_clock_tree 4_1_macros

# SETUP REPAIR
# Repair works on the worst 30% of the failing endpoints. On the full set it spent
# another 30 minutes after the first 800 moves and gained 0.001 ns of WNS. The margin
# is part of what the first routed block lost from here to global route (0.28 ns); the
# rest is repaired on the global routes.
repair_timing -setup -setup_margin 0.1 -repair_tns 30 -verbose

# REBUFFER CHAINS
# The chains come out, and a second pass repairs by sizing and swaps alone (on the
# first try of this tree: -0.368 ns and -9.85 ns TNS with them, -0.216 ns and -3.03 ns
# without).
remove_rebuffer_chains 4_cts
repair_timing -setup -setup_margin 0.1 -repair_tns 30 -skip_buffering -verbose

# HOLD REPAIR
# Every macro address and data input needs hold delay at the fast corner. The margin
# covers the difference between these estimates and the extracted parasitics. Scan
# enable is freed so that the shift paths between neighbouring flops get repaired too.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin 0.05 -verbose
set_case_analysis 0 $scan_enable

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLY PINS
# Clock buffers, gate clones and repair buffers come without supply connections.
global_connect

write_db $::env(FLOW_DIR)/4_cts.odb

# REPORTS
report_clock_tree 4_cts
report_stage 4_cts
