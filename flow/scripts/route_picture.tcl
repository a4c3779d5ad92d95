# The routed database by default; PICTURE_DB names another, such as 6_final.odb.
if {[info exists ::env(PICTURE_DB)] && $::env(PICTURE_DB) ne ""} {
  read_db $::env(PICTURE_DB)
} else {
  read_db $::env(FLOW_DIR)/5_route.odb
}

# ROUTED CLOCK TREE
# Only the macros and the routed clock nets are drawn, since signal wires cover the
# whole band at this scale. The trunk (the entry buffer, its repeaters and the first four
# levels of the tree) has a color of its own.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  set group 0
  if {$driver eq "NULL" || [regexp {^(clkbuf_[0-3](_[0-9]+)*(__f)?_(cfg_)?clk|(cfg_)?clk_(entry|repeater)[0-9]+|wire[0-9]+)$} \
                                [[$driver getInst] getName]]} {
    set group 1
  }
  gui::highlight_net [$net getName] $group
}

set die [[ord::get_db_block] getDieArea]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $edge}]
save_image -area $area -width 1200 $::env(FLOW_DIR)/reports/route.png
exit
