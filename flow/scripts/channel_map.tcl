read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONSTRAINTS
# The critical nets are chosen by slack, so the route is timed as in the global route stage.
if {$::env(HOLD_SCAN_PATHS)} {
  set ::env(SCAN_EN_FREE) 1
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
if {$::env(TOP_LAYER) eq "M7"} {
  set_global_routing_layer_adjustment M6-M7 $::env(UPPER_ROUTING_ADJUSTMENT)
}

# CHANNEL AND STRIP GCELLS
set grid [$block getGCellGrid]
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions $inst
  }
}
if {$partitions eq ""} {
  error "channel map: [$block getName] has no partitions"
}
set span_low [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set span_high [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]

# A gcell wholly inside a partition is left out. One that reaches past the partitions' span is a
# strip gcell, and any other left is a channel gcell.
set cells {}
for {set j 0} {$j < [llength $ys] - 1} {incr j} {
  set y_low [lindex $ys $j]
  set y_high [lindex $ys $j+1]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x_low [lindex $xs $i]
    set x_high [lindex $xs $i+1]
    set inside 0
    foreach inst $partitions {
      set box [$inst getBBox]
      if {$x_low >= [$box xMin] && $x_high <= [$box xMax] && $y_low >= [$box yMin] && $y_high <= [$box yMax]} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set region [expr {$y_low < $span_low || $y_high > $span_high ? "strip" : "channel"}]
    lappend cells [list $i $j $region $x_low $y_low $x_high $y_high]
  }
}

# The database keeps the usage of the stage's own route, read here to compare with the route below.
set layers {}
for {set level 2} {$level <= [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}
set stored {}
foreach layer $layers {
  foreach cell $cells {
    lassign $cell i j
    lappend stored [$grid getUsage $layer $i $j]
  }
}

# GLOBAL ROUTE
# Same options as the global route stage, except that congestion never stops the map.
set route_options [list -congestion_iterations 30 -allow_congestion]
if {[info exists ::env(CRITICAL_NETS)]} {
  lappend route_options -critical_nets_percentage $::env(CRITICAL_NETS)
}
if {[info exists ::env(GLOBAL_ROUTER)] && $::env(GLOBAL_ROUTER) eq "cugr"} {
  lappend route_options -use_cugr
}
global_route {*}$route_options

# TABLE AND SUMMARY
set grid [$block getGCellGrid]
set table [open $::env(MAP_TABLE) w]
puts $table "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst $partitions {
  set box [$inst getBBox]
  puts $table "partition [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set changed 0
set index 0
foreach layer $layers {
  puts $table "layer [$layer getName] [string tolower [$layer getDirection]]"
  set over [dict create channel 0 strip 0]
  set overflow 0.0
  set capacity 0.0
  foreach cell $cells {
    lassign $cell i j region x_low y_low x_high y_high
    set cell_usage [$grid getUsage $layer $i $j]
    set cell_capacity [$grid getCapacity $layer $i $j]
    puts $table [format "%d %d %d %d %.9g %.9g" $x_low $y_low $x_high $y_high $cell_usage $cell_capacity]
    if {$cell_usage > $cell_capacity} {
      dict incr over $region
      set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
    }
    if {$cell_usage != [lindex $stored $index]} {
      incr changed
    }
    set capacity [expr {$capacity + $cell_capacity}]
    incr index
  }
  if {$capacity == 0} {
    error "channel map: the global route left [$layer getName] no capacity in the channels and strips"
  }
  puts [format "channel map %s: %d channel and %d strip gcells over capacity, overflow %.1f tracks" \
    [$layer getName] [dict get $over channel] [dict get $over strip] $overflow]
}
close $table
puts "channel map: [llength $cells] gcells a layer, $changed of $index usages differ from the stage's route"
