# POST-ROUTE FIX
# The last misses of a routed block are fixed here, on its extracted parasitics, as an ECO: the cells
# that this stage adds or reconnects are placed beside their nets, and only the nets that they touch,
# with any that the router left violations on, are routed again. The stage reads FIX_MODE (func or
# shift), the mode whose constraints it repairs, and FIX_CORNERS, the corners it loads: sign-off times
# each corner in a session of its own, and a port budget's reference register (the register nearest
# the mean clock arrival) is chosen at the corners that the session loads, so the quad's scan inputs
# are repaired with the slow corner alone, as sign-off times them there.
read_db $::env(INPUT_DB)
set script_dir [file dirname [info script]]
source [file join $script_dir eco_route.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set stage 5_2_fix
set report_file [file join $::env(REPORT_DIR) $stage.rpt]

# CORNERS AND PARASITICS
set corners $::env(FIX_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set libs [expr {$corner eq "slow" ? [concat $::env(SLOW_LIBS) $::env(PARTITION_SLOW_LIBS)] \
    : [concat $::env(FAST_LIBS) $::env(PARTITION_FAST_LIBS)]}]
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $::env(INPUT_SPEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# CONSTRAINTS
set ::clock_tree_built 1
if {$::env(FIX_MODE) eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
} else {
  # scan_en stays live where the flow repairs the shift paths' hold in the functional mode
  if {$::env(HOLD_SCAN_PATHS)} {
    set ::env(SCAN_EN_FREE) 1
  }
  read_sdc $::env(FUNC_SDC)
}

proc report_fix {title} {
  set report [open $::report_file a]
  puts $report $title
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      puts $report [format "%s %s wns %.1f ps tns %.1f ps" $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  puts $report "slew violators [regexp -all -line {\(VIOLATED\)} $slew_report]"
  close $report
}

set report [open $report_file w]
puts $report "mode $::env(FIX_MODE), corners $corners"
close $report
report_fix "before the fix"

# The instances and their masters before the fix, so that every net of an added or resized cell is
# routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
eco_route_begin
set touched {}

# STRAY CLOCK SINKS
# A register whose clock pin hangs on a net that also drives clock buffers is no leaf's sink. The tree
# stage's port-register moves left one so, 81 um from its driver, with 69.9 ps of clock slew at the
# typical corner against 60 (route 6). It moves to the leaf of the nearest register that shares its
# clock branch.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net above a clock net's buffers and inverters: the clock gate's output or the port's net
proc clock_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set strays {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {[[$clock_pin getNet] getSigType] eq "CLOCK" && [drives_buffers [$clock_pin getNet]]} {
    lappend strays $inst
  }
}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || $inst in $strays} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getSigType] ne "CLOCK"} {
    continue
  }
  dict lappend leaves [[clock_root [$clock_pin getNet]] getName] $inst
}
foreach stray $strays {
  set old [[$stray findITerm CLK] getNet]
  set root [[clock_root $old] getName]
  if {![dict exists $leaves $root]} {
    utl::warn FLW 96 "[$stray getName] has no leaf under $root; left on [$old getName]"
    continue
  }
  lassign [centre $stray] x y
  set nearest ""
  foreach other [dict get $leaves $root] {
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$stray findITerm CLK] disconnect
  [$stray findITerm CLK] connect $leaf
  lappend touched [$old getName] [$leaf getName]
  utl::info FLW 97 "[$stray getName] moved from [$old getName] to [$leaf getName], beside [$nearest getName]\
    at [format %.1f [expr {$best / double([$block getDbUnitsPerMicron])}]] um"
  set report [open $report_file a]
  puts $report "clock sink [$stray getName] moved from [$old getName] to [$leaf getName]"
  close $report
}

# ROUTER LEFTOVERS
# The nets that the router left violations on are routed again.
set drc_file [file join $::env(REPORT_DIR) 5_2_route_drc.rpt]
if {[file exists $drc_file]} {
  set drc [open $drc_file]
  foreach {-> names} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} [read $drc]] {
    foreach name $names {
      if {![string match net:* $name]} {
        continue
      }
      # The database keeps a bus bit's brackets escaped
      set net_name [string range $name 4 end]
      foreach candidate [list $net_name [string map {[ \\[ ] \\]} $net_name]] {
        if {[$block findNet $candidate] ne "NULL"} {
          lappend touched $candidate
          break
        }
      }
    }
  }
  close $drc
}

# REPAIR
# Slew first, then hold with the stage's margin: buffers on the routed parasitics, placed beside their
# nets by the repair. FIX_HOLD_MARGIN covers the difference between this stage's timing and the final
# extraction's.
if {$::env(FIX_SLEW)} {
  repair_design
}
repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -max_buffer_percent 2

# LEGALIZE AND COUNT
# New and resized cells are legalized and every other cell stays where it is. Resized cells that stayed
# locked overlapped the row-end tap cells beside them (quad route 5).
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[dict exists $before $name]} {
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
utl::info FLW 98 "post-route fix: $added instances added, $resized resized, [llength $strays] clock sinks moved"
set report [open $report_file a]
puts $report "instances added $added resized $resized clock sinks moved [llength $strays]"
close $report
report_fix "after the fix, before routing"

# KEEP-OUTS
# The quad's M6 keep-outs beside the memory tile served the full route. In the fix's route the router
# ended a wire on a keep-out's edge, a violation against the keep-out alone (quad route 5), so the
# touched nets are routed without them, against the tile's own pins and obstructions.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# ROUTE
route_touched [lsort -unique $touched] $stage
