read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# DISPLAY
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# UNITS
# The eight units with the most cells each get a highlight colour.
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set path [split [$inst getName] /.]
  if {[llength $path] > 1 && ![[$inst getMaster] isBlock]} {
    dict incr unit_cells [lindex $path 0]
  }
}
set units [lsort -stride 2 -index 1 -integer -decreasing $unit_cells]
set group 0
foreach {unit count} [lrange $units 0 15] {
  select -type Inst -name "$unit/*" -highlight $group
  select -type Inst -name "$unit.*" -highlight $group
  puts "highlight $group: $unit ($count cells)"
  incr group
}

gui::fit
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE)
