# PORT GAPS
# Each macro row leaves one gap wider than the spacing between its macros. The ports of
# that edge go there, since no vertical route crosses a macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_edges {}
set south_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  if {[$box yMin] > $core_y_middle} {
    lappend north_edges $edges
  } else {
    lappend south_edges $edges
  }
}

proc widest_gap {edges} {
  set edges [lsort -integer -index 0 $edges]
  set best {0 0}
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set left [lindex $edges [expr {$i - 1}] 1]
    set right [lindex $edges $i 0]
    if {$right - $left > [lindex $best 1] - [lindex $best 0]} {
      set best [list $left $right]
    }
  }
  return [lmap edge $best {ord::dbu_to_microns $edge}]
}

# Pins stay 5 um clear of the macros on either side of a gap.
lassign [widest_gap $north_edges] north_x0 north_x1
lassign [widest_gap $south_edges] south_x0 south_x1
set north_region top:[expr {$north_x0 + 5}]-[expr {$north_x1 - 5}]
set south_region bottom:[expr {$south_x0 + 5}]-[expr {$south_x1 - 5}]

# West pins sit between the macro rows, where Metal3 is free.
set west_y0 [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap edges $south_edges {lindex $edges 3}]]]
set west_y1 [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap edges $north_edges {lindex $edges 2}]]]
set west_region left:[expr {$west_y0 + 20}]-[expr {$west_y1 - 20}]

# PLACEMENT
set_io_pin_constraint -region $south_region -pin_names [get_ports m_axi_*]
set_io_pin_constraint -region $north_region -pin_names [get_ports stream_*]
set_io_pin_constraint -region $west_region \
  -pin_names [get_ports {clk rst_n cfg_clk cfg_rst_n ring_* scan_*}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks
