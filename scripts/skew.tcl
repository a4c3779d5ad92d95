try {
  source $::env(PROJECT_ROOT)/scripts/load_timing.tcl
  if {!$clock_tree_built} {
    error "no clock tree in [file tail $database] (the clk port drives $clock_root_loads pins)"
  }
  set_propagated_clock [all_clocks]

  # SINKS
  # Every edge-triggered register on clk and the clock pin of every SRAM macro. Clock
  # gates are part of the tree, not sinks, and the BIST clock pins are tied off.
  set sinks [all_registers -clock clk -clock_pins -edge_triggered]
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $pin is_clock] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] < 2} {
    error "only [llength $sinks] clk sinks found"
  }

  # SPREAD OF ARRIVAL
  # The late arrival of the rising edge, which is the slow corner's with two corners
  # loaded.
  set earliest ""
  set latest ""
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set limit 0.6
  puts [format "earliest %.3f ns at %s" {*}$earliest]
  puts [format "latest   %.3f ns at %s" {*}$latest]
  set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s core_skew  %.3f ns of %.1f allowed over %d sinks (%s, %s)" $verdict $skew $limit \
    [llength $sinks] [file tail $database] $parasitics]
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
} on error {message} {
  puts "FAIL core_skew  cannot run: $message"
  exit 1
}
