read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report.tcl]
set design $::env(DESIGN)
set block [ord::get_db_block]
set report_file [file join $::env(REPORT_DIR) 5_1_grt.rpt]

# CONSTRAINTS
# scan_en stays live where the flow repairs the shift paths' hold in the functional mode
if {$::env(HOLD_SCAN_PATHS)} {
  set ::env(SCAN_EN_FREE) 1
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(ROUTING_ADJUSTMENT)

# The quad's memory buses cross the compute tiles on M6 alone, whose gcells hold four tracks, so the
# stock reduction would leave three of them and overflow by one along the buses.
if {$::env(TOP_LAYER) eq "M7"} {
  set_global_routing_layer_adjustment M6-M7 $::env(UPPER_ROUTING_ADJUSTMENT)
}

# MEMORY TILE EDGES
# The memory tile's abstract blocks M6 up to its outline, and the router left the via landings of four
# memory bus wires into its east pins within end-of-line spacing of that blockage (14 violations, quad
# route 3). M6 is kept clear for half a micron outside its east and west edges, so those pins are
# reached on M4 and M5.
if {$design eq "quad"} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set outline [[$block findInst u_memory] getBBox]
  set keep_out [expr {[$block getDbUnitsPerMicron] / 2}]
  odb::dbObstruction_create $block $m6 [$outline xMax] [$outline yMin] [expr {[$outline xMax] + $keep_out}] [$outline yMax]
  odb::dbObstruction_create $block $m6 [expr {[$outline xMin] - $keep_out}] [$outline yMin] [$outline xMin] [$outline yMax]
}

# GLOBAL ROUTE
# Overflow stops the stage, since detailed routing over it does not converge. The quad is allowed
# through while its memory buses are still being laid out, and reports its overflow.
set congestion_options [list -congestion_report_file [file join $::env(REPORT_DIR) 5_1_grt_congestion.rpt]]

# The worst nets keep their straight routes while the congestion is removed. Without this, some of tile
# 3's memory request wires were sent round through the strips (-321 ps, quad route 2).
if {[info exists ::env(CRITICAL_NETS)]} {
  lappend congestion_options -critical_nets_percentage $::env(CRITICAL_NETS)
}

# FastRoute gave the quad's M6 over the tiles about half of its tracks (3 a gcell where the gcell holds 8)
# and sent the memory buses round through the strips. CUGR gives M6 its tracks and keeps the buses over
# the tiles.
if {[info exists ::env(GLOBAL_ROUTER)] && $::env(GLOBAL_ROUTER) eq "cugr"} {
  lappend congestion_options -use_cugr
}
if {$::env(ALLOW_CONGESTION)} {
  lappend congestion_options -allow_congestion
}
global_route -congestion_iterations 30 -verbose {*}$congestion_options

# REPAIR
# The quad's repair on global-route parasitics made no progress on its 10,297 nets in 15 minutes, so
# the quad takes the repairs of its clock tree stage alone.
if {$::env(REPAIR_AT_GLOBAL_ROUTE)} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  if {$::env(REPAIR_HOLD)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
  detailed_placement
  global_route -end_incremental {*}$congestion_options
}
check_placement -verbose
write_db $::env(OUTPUT_DB)

# REPORT
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set report [open $report_file w]
puts $report "instances [llength [$block getInsts]]"
close $report
report_slack $report_file
# MEMORY BUS LANES
# A bus net keeps its lane when every guide stays within a gcell of the heights of its pins, outside the
# strips, and runs on M2 to M5 only at the height of a pin, into the pin or its via stack.
if {$design eq "quad"} {
  set gcell [expr {[lindex [[$block getGCellGrid] getGridY] 1] - [lindex [[$block getGCellGrid] getGridY] 0]}]
  set tile [[$block findInst u_tile0] getBBox]
  set bus_nets {}
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[string match memory_repeater_* $name]
          || ([regexp {^u_tile[123]$} $name] && [string match mem_* [[$iterm getMTerm] getName]])} {
        lappend bus_nets $net
        break
      }
    }
  }
  set off_lane {}
  set in_strip {}
  set low_layer {}
  foreach net $bus_nets {
    set ys {}
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend ys [$box yMin] [$box yMax]
      lappend pins $box
    }
    # Guides are whole gcells, so the band runs from the gcell below the lowest pin's to the one above the highest
    set origin [lindex [[$block getGCellGrid] getGridY] 0]
    set low [expr {$origin + (([tcl::mathfunc::min {*}$ys] - $origin) / $gcell - 1) * $gcell}]
    set high [expr {$origin + (([tcl::mathfunc::max {*}$ys] - $origin) / $gcell + 2) * $gcell}]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box yMin] < $low || [$box yMax] > $high} {
        lappend off_lane [$net getName]
      }
      if {[$box yMin] < [$tile yMin] || [$box yMax] > [$tile yMax]} {
        lappend in_strip [$net getName]
      }
      if {[[$guide getLayer] getRoutingLevel] <= 5} {
        set near 0
        foreach pin $pins {
          if {[$box yMin] >= $origin + (([$pin yMin] - $origin) / $gcell - 1) * $gcell
              && [$box yMax] <= $origin + (([$pin yMax] - $origin) / $gcell + 2) * $gcell} {
            set near 1
          }
        }
        if {!$near} {
          lappend low_layer [$net getName]
        }
      }
    }
  }
  set report [open $report_file a]
  puts $report "memory bus nets [llength $bus_nets]"
  foreach {title names} [list "off their lanes" $off_lane "in a strip" $in_strip "on M2 to M5 away from the height of a pin" $low_layer] {
    set names [lsort -unique $names]
    puts $report "memory bus nets $title [llength $names]: [lrange $names 0 4]"
  }
  close $report
}

sta::redirect_file_append_begin $report_file
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
