read_db $::env(FLOW_DIR)/3_place.odb

# PLACED MACROS AND REGISTERS
# Only the macros and the registers are drawn, each register in the color of its unit.
# Flat synthesis keeps hierarchical names on registers alone.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set units {
  {^u_fetch\.}
  {^u_exec\.u_(align|decode)\.}
  {^u_exec\.u_(irf|mrf)\.}
  {^u_exec\.g_ipipe}
  {^u_exec\.g_mpipe}
  {^u_lsu\.}
  {^u_(axi|stream)\.}
  {^u_(ring|counters|core_reset|ring_reset)}
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  for {set group 0} {$group < [llength $units]} {incr group} {
    if {[regexp [lindex $units $group] $name]} {
      gui::highlight_inst $name $group
      break
    }
  }
}

set die [[ord::get_db_block] getDieArea]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $edge}]
save_image -area $area -width 1200 $::env(FLOW_DIR)/reports/placement.png
exit
