# PLACED TIMING
# Slow corner, with the SDC's uncertainty and derates and the placement's wire estimate.
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

foreach group {clk cfg_clk asynchronous} {
  report_checks -path_delay max -path_group $group -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/3_place_$group.rpt
}
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/3_place_hold.rpt

foreach group {clk cfg_clk asynchronous} {
  set worst 1e9
  set total 0.0
  set failing 0
  foreach pin [sta::endpoints] {
    set slack [sta::endpoint_slack $pin $group max]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "Placed setup %-12s WNS %8.3f ns  TNS %10.2f ns  %d failing endpoints" $group $worst $total $failing]
}
report_worst_slack -min
report_design_area
