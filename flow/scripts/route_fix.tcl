# POST-ROUTE FIX
# The last misses of a routed block are fixed here, on its extracted parasitics, as an ECO: the cells
# that this stage adds or reconnects are placed beside their nets, and only the nets that they touch,
# with any that the router left violations on, are routed again. The routed block is then extracted and
# timed again, and the fix repeats while setup misses, hold misses FIX_HOLD_MARGIN or slew misses its
# limit. The stage reads FIX_MODE (func or shift), the mode whose constraints it repairs, and
# FIX_CORNERS, the corners it loads: sign-off times each corner in a session of its own, and a port
# budget's reference register (the register nearest the mean clock arrival) is chosen at the corners
# that the session loads, so the quad's scan inputs are repaired with the slow corner alone, as
# sign-off times them there.
read_db $::env(INPUT_DB)
set script_dir [file dirname [info script]]
source [file join $script_dir eco_route.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set stage 5_2_fix
set report_file [file join $::env(REPORT_DIR) $stage.rpt]
set margin $::env(FIX_HOLD_MARGIN)

# CORNERS AND PARASITICS
set corners $::env(FIX_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set libs [expr {$corner eq "slow" ? [concat $::env(SLOW_LIBS) $::env(PARTITION_SLOW_LIBS)] \
    : [concat $::env(FAST_LIBS) $::env(PARTITION_FAST_LIBS)]}]
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
read_parasitics $::env(INPUT_SPEF)

# CONSTRAINTS
# The port budgets are measured from the clock latencies that the constraints find when they are read,
# so each pass reads them again on its extraction, as the next stage will. Read once, the stage's
# figures differed from a fresh session's by 0.2 ps of worst setup.
set ::clock_tree_built 1
# scan_en stays live where the flow repairs the shift paths' hold in the functional mode
if {$::env(FIX_MODE) ne "shift" && $::env(HOLD_SCAN_PATHS)} {
  set ::env(SCAN_EN_FREE) 1
}
proc read_constraints {} {
  read_sdc [expr {$::env(FIX_MODE) eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
}
read_constraints

# Appends the corners' figures to the report and returns the worst setup and hold slack (ps) and the
# count of slew violators
proc report_fix {title} {
  set report [open $::report_file a]
  puts $report $title
  set worst_setup 1e30
  set worst_hold 1e30
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      puts $report [format "%s %s wns %.1f ps tns %.1f ps" $corner $check $slack \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
      set worst_$check [expr {min([set worst_$check], $slack)}]
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set slew [regexp -all -line {\(VIOLATED\)} $slew_report]
  puts $report "slew violators $slew"
  close $report
  return [list $worst_setup $worst_hold $slew]
}

proc masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set report [open $report_file w]
puts $report "mode $::env(FIX_MODE), corners $corners, hold margin $margin ps"
close $report
report_fix "before the fix"

# SETUP
# After each pass's extraction the cells on the paths that miss setup take the LVT cell of the same
# footprint, as the repair stage swaps them. The wires stay as routed, so the extraction stands and the
# swaps are timed on it.
source [file join $script_dir lvt_swap.tcl]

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
# The nets that the router left violations on are routed again: those of the block's route before the
# first pass, and those of the stage's own route before each later one.
proc router_leftovers {drc_file} {
  set names {}
  if {[file exists $drc_file]} {
    set drc [open $drc_file]
    foreach {-> sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} [read $drc]] {
      foreach source $sources {
        if {[string match net:* $source]} {
          set net [find_block_net [string range $source 4 end]]
          if {$net ne "NULL"} {
            lappend names [$net getName]
          }
        }
      }
    }
    close $drc
  }
  return $names
}
lappend touched {*}[router_leftovers [file join $::env(REPORT_DIR) 5_2_route_drc.rpt]]
set moved [llength $strays]

# PASSES
# Each pass repairs slew and hold, routes the touched nets, extracts the block in a session of its own,
# times it again and swaps cells to LVT for setup. Extraction in the routing session leaves its data on
# the wires, after which the detailed router reported some 375,000 violations (route 3).
set passes 3
for {set pass 1} {1} {incr pass} {
  set report [open $report_file a]
  puts $report "pass $pass"
  close $report

  # REPAIR
  # Slew first, then hold with the stage's margin, placed beside their nets by the repair.
  # FIX_HOLD_MARGIN covers the difference between this stage's timing and the final extraction's.
  # Without a parasitics source besides read_spef the resizer timed the nets that it changed on wire
  # load models (EST-0027), which ASAP7 leaves empty: route 12's repair stage then read -51.7 ps of setup
  # from mem_rsp_data[19], where this stage had reported -3.9. The hold repair takes the detailed-routing
  # source, which repair_timing picks by itself only while every net is still routed. Changed nets are
  # estimated on incremental global routes, which take their wires off, and the rest keep their
  # extraction. The slew repair takes Steiner trees, as its rebuffering on those routes stopped on
  # RSZ-0074.
  # The hold repair may cost setup, which the swap to LVT wins back on the extracted figures. Its setup
  # guard timed the nets that it tried on estimates, turned the buffer at mem_rsp_data[19] down and left
  # the extracted miss there at -6.1 ps.
  set before [masters]
  if {$::env(FIX_SLEW)} {
    est::set_parasitics_src placement
    repair_design
  }
  est::set_parasitics_src detailed_routing
  repair_timing -hold -hold_margin $margin -max_buffer_percent 2 -allow_setup_violations

  # LEGALIZE AND COUNT
  # New and resized cells are legalized and every other cell stays where it is. Resized cells that
  # stayed locked overlapped the row-end tap cells beside them (quad route 5).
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
  utl::info FLW 98 "post-route fix, pass $pass: $added instances added, $resized resized, $moved clock\
    sinks moved"
  set report [open $report_file a]
  puts $report "instances added $added resized $resized clock sinks moved $moved"
  close $report

  # A later pass that changes nothing leaves the last routed database as it is
  if {$pass > 1 && $added + $resized == 0 && [llength $touched] == 0} {
    utl::info FLW 99 "pass $pass changed nothing, the database of pass [expr {$pass - 1}] stands"
    break
  }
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

  # EXTRACT
  # OpenRCX runs on the written database as extract.tcl runs it for the next stage, and its parasitics
  # replace this session's.
  set spef [file rootname $::env(OUTPUT_DB)].spef
  set extract [list env INPUT_DB=$::env(OUTPUT_DB) OUTPUT_SPEF=$spef {*}[auto_execok openroad] \
    -exit -no_init -threads [ord::thread_count] [file join $script_dir extract.tcl]]
  if {[catch {exec {*}$extract >@ stdout 2>@ stderr} message]} {
    utl::error FLW 103 "extraction of pass $pass failed: $message"
  }
  read_parasitics $spef
  read_constraints
  lassign [report_fix "after routing, extracted"] setup hold slew
  set routed $pass

  # SETUP
  set swapped [swap_for_setup]
  set report [open $report_file a]
  puts $report "cells to LVT $swapped"
  close $report
  if {$swapped > 0} {
    write_db $::env(OUTPUT_DB)
    lassign [report_fix "after the swap to LVT, extracted"] setup hold slew
  }
  utl::info FLW 104 "pass $pass extracted, $swapped cells to LVT: worst setup [format %.1f $setup] ps,\
    worst hold [format %.1f $hold] ps, $slew slew violators"

  if {($setup >= 0 && $hold >= $margin && $slew == 0) || $pass == $passes} {
    break
  }
  set moved 0
  eco_route_begin
  set touched [router_leftovers [file join $::env(REPORT_DIR) ${stage}_drc.rpt]]
}

# CHECK
# A block that still misses setup or hold after the last pass stops the flow, and its database is kept
# under another name so that make does not take it for the stage's result.
if {$setup < 0 || $hold < 0} {
  set failed [file rootname $::env(OUTPUT_DB)]_failed.odb
  file rename -force $::env(OUTPUT_DB) $failed
  utl::error FLW 102 "after $routed passes the extracted block misses timing: worst setup\
    [format %.1f $setup] ps, worst hold [format %.1f $hold] ps; its database is $failed"
}
if {$hold < $margin || $slew > 0} {
  utl::warn FLW 105 "after $routed passes hold keeps [format %.1f $hold] ps against a margin of $margin ps,\
    with $slew slew violators"
}
