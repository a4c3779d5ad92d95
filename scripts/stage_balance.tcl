try {
  source $::env(PROJECT_ROOT)/scripts/load_timing.tcl

  # STAGE REGISTERS
  # Registers keep their RTL names. The D/E1 registers hold the operands and controls
  # captured at issue, and the accumulators are read and written in E2. The operand bypass
  # is E1 logic, so the E2 and W results that feed it also start E1 paths.
  set registers [all_registers -cells]
  set patterns {
    e1     {u_exec\.g_mpipe.*\.u_mpipe\.(e1_|ctrl|late_|shift_)}
    bypass {u_exec\.g_[im]pipe.*\.u_[im]pipe\.(e2_result|w_result)|u_lsu\.lsu_w_data_bypass}
    e2     {u_exec\.g_mpipe.*\.u_mpipe\.e2_}
    acc    {u_exec\.g_mpipe.*\.u_mpipe\.(acc|g_acc)}
    e3     {u_exec\.g_mpipe.*\.u_mpipe\.e3_}
    w      {u_exec\.g_mpipe.*\.u_mpipe\.(w_|rf_data)}
  }
  dict for {group pattern} $patterns {
    set cells [lsearch -all -inline -regexp [lmap cell $registers {get_full_name $cell}] "^($pattern)"]
    if {![llength $cells]} {
      error "no $group registers match $pattern"
    }
    dict set found $group [get_cells $cells]
    puts "[format %-7s $group] [llength $cells] registers"
  }
  set stages [list \
    E1 [concat [dict get $found e1] [dict get $found bypass]] [dict get $found e2] \
    E2 [concat [dict get $found e2] [dict get $found acc]] [concat [dict get $found e3] [dict get $found acc]] \
    E3 [dict get $found e3] [dict get $found w]]

  # WORST DELAY OF EACH STAGE
  # The delay runs from the launching clock pin to the data pin, so clock skew and the
  # setup time stay out of it. Paths are taken in slack order, which can differ from
  # delay order by the skew, so several paths per endpoint are read.
  set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
  set allowed [expr {0.15 * $period}]
  set report $::env(PROJECT_ROOT)/build/own/stage_balance.rpt
  file delete $report
  set delays {}
  foreach {stage from to} $stages {
    set candidates {}
    foreach path_end [find_timing_paths -from $from -to $to -path_delay max -corner slow \
                        -group_path_count 100000 -endpoint_path_count 4] {
      # The path lists its pins from the endpoint back through the launching clock pin
      # to the clock port. The pin after the register output is its clock pin.
      set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
      set output [get_full_name [[[$path_end path] start_path] pin]]
      set clock_pin [lindex $pins [expr {[lsearch -exact $pins $output] + 1}]]
      lappend candidates [list $clock_pin [lindex $pins 0] [$path_end data_arrival_time] [$path_end slack]]
    }
    if {![llength $candidates]} {
      error "no timed path in stage $stage"
    }

    # Clock arrivals are read only once the path ends are done with, because reading
    # one can free them. Ideal clocks arrive at time zero.
    set worst ""
    foreach candidate $candidates {
      lassign $candidate clock_pin end arrival slack
      set launch 0.0
      if {$clock_tree_built} {
        set launch [sta::time_ui_sta [get_property [get_pins $clock_pin] arrival_max_rise]]
      }
      set delay [expr {$arrival - $launch}]
      if {$worst eq "" || $delay > [lindex $worst 0]} {
        set worst [list $delay $clock_pin $end $slack]
      }
    }
    lassign $worst delay start end slack
    puts [format "%-3s %6.3f ns  slack %6.3f ns  %s -> %s" $stage [expr {$delay * 1e9}] \
      [expr {$slack * 1e9}] $start $end]
    set handle [open $report a]
    puts $handle "$stage: [format %.3f [expr {$delay * 1e9}]] ns"
    close $handle
    report_checks -from [get_pins $start] -to [get_pins $end] -path_delay max -corner slow \
      -format full_clock_expanded -digits 3 >> $report
    dict set delays $stage $delay
  }

  # SPREAD
  set values [dict values $delays]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set figures [join [lmap {stage delay} $delays {format "%s %.2f" $stage [expr {$delay * 1e9}]}] ", "]
  set verdict [expr {$spread <= $allowed ? "PASS" : "FAIL"}]
  puts [format "%s stage_balance  spread %.3f ns of %.3f allowed (%s ns; %s, %s)" $verdict \
    [expr {$spread * 1e9}] [expr {$allowed * 1e9}] $figures [file tail $database] $parasitics]
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
} on error {message} {
  puts "FAIL stage_balance  cannot run: $message"
  exit 1
}
