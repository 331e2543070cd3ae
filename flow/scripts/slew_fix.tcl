# ROUTED SLEW REPAIR
# The post-route fix repairs slew on Steiner estimates, which pass a net whose routed wire runs far from
# its estimate (quad route 19: 124 um between the pins of a read-back net, 443 um of wire around the
# memory tile and up a channel on M3, 850 ps at its load). This stage judges slew on the extraction of
# the routed database. For each net with a pin over its limit it follows the wire from the driver to the
# worst pin and places a buffer where half of that path's resistance lies behind it, or at the placeable
# point of the path nearest to that. The buffer drives the loads beyond that point, and only the changed
# nets are routed again (eco_route.tcl). The stage repeats on the new extraction while a pin misses, at
# most SLEW_PASSES times.
read_db $::env(INPUT_DB)
set script_dir [file dirname [info script]]
source [file join $script_dir eco_route.tcl]
source [file join $script_dir corners.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set stage 5_5_slew
set report_file [file join $::env(REPORT_DIR) $stage.rpt]

# PARASITICS AND CONSTRAINTS
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set ::clock_tree_built 1

proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(FUNC_SDC)
}
read_extraction $::env(INPUT_SPEF)

proc note {line} {
  set report [open $::report_file a]
  puts $report $line
  close $report
  utl::info FLW 120 $line
}

# Pins over their slew limit at either corner, worst first, as {pin slew_ps}
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set worst [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin slew]} {
      if {![dict exists $worst $pin] || $slew > [dict get $worst $pin]} {
        dict set worst $pin $slew
      }
    }
  }
  return [lsort -real -decreasing -index 1 [lmap {pin slew} $worst {list $pin $slew}]]
}

proc report_figures {title} {
  set line $title
  foreach {corner min_max} {slow max fast min} {
    set scene [sta::find_scene $corner]
    append line [format ", %s %s wns %.1f ps" $corner [expr {$min_max eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]]
  }
  append line ", slew violators [llength [slew_violators]]"
  note $line
}

# ROUTED WIRE
# A net's wire as a graph: a node is a point on one layer, a segment weighs its resistance from the
# layer's sheet resistance and width, and a via joins two layers at one point without resistance. The
# router lands a via or a branch inside another segment as well as at its ends, so each segment is cut
# at every node of its layer that lies on it.
proc node {x y layer} {
  return "$x $y $layer"
}

proc add_edge {from to resistance} {
  dict lappend ::graph $from [list $to $resistance]
  dict lappend ::graph $to [list $from $resistance]
}

proc segment_resistance {from to} {
  lassign $from x1 y1 layer
  lassign $to x2 y2
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  return [expr {[$tech_layer getResistance] * (abs($x2 - $x1) + abs($y2 - $y1)) / double([$tech_layer getWidth])}]
}

proc other_layer {via layer} {
  set bottom [[$via getBottomLayer] getName]
  return [expr {$bottom eq $layer ? [[$via getTopLayer] getName] : $bottom}]
}

proc build_graph {net} {
  set ::graph [dict create]
  set segments {}
  set vias {}
  set junctions [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous ""
  set layer ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        lassign [dict get $junctions [$decoder getJunctionValue]] x y
        set previous [node $x $y $layer]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        set current [node $x $y $layer]
        dict set ::graph $current {}
        if {$previous ne "" && $previous ne $current} {
          lappend segments [list $previous $current]
        }
        dict set junctions [$decoder getJunctionId] $current
        set previous $current
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        set layer [other_layer $via $layer]
        set current [node $x $y $layer]
        dict set ::graph $current {}
        lappend vias [list $previous $current]
        dict set junctions [$decoder getJunctionId] $current
        set previous $current
      }
  }
  foreach via $vias {
    add_edge {*}$via 0.0
  }
  set nodes [dict keys $::graph]
  foreach segment $segments {
    lassign $segment from to
    lassign $from x1 y1 layer
    lassign $to x2 y2
    set on {}
    foreach candidate $nodes {
      lassign $candidate x y candidate_layer
      if {$candidate_layer eq $layer && $x >= min($x1, $x2) && $x <= max($x1, $x2)
          && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $candidate]
      }
    }
    set chain [lmap entry [lsort -integer -index 0 $on] {lindex $entry 1}]
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
      add_edge $a $b [segment_resistance $a $b]
    }
  }
}

# The node nearest to a pin's shapes
proc pin_node {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach candidate [dict keys $::graph] {
    lassign $candidate node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Resistance from the source to every node, and each node's predecessor (Dijkstra over a small graph)
proc shortest_paths {source} {
  set ::distance [dict create $source 0.0]
  set ::parent [dict create $source ""]
  set open [list $source]
  set done [dict create]
  while {[llength $open] > 0} {
    set best [lindex $open 0]
    foreach candidate $open {
      if {[dict get $::distance $candidate] < [dict get $::distance $best]} {
        set best $candidate
      }
    }
    set open [lsearch -all -inline -exact -not $open $best]
    dict set done $best 1
    foreach edge [dict get $::graph $best] {
      lassign $edge next resistance
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {[dict get $::distance $best] + $resistance}]
      if {![dict exists $::distance $next] || $through < [dict get $::distance $next]} {
        if {![dict exists $::distance $next]} {
          lappend open $next
        }
        dict set ::distance $next $through
        dict set ::parent $next $best
      }
    }
  }
}

proc path_to {target} {
  set path {}
  for {set current $target} {$current ne ""} {set current [dict get $::parent $current]} {
    set path [linsert $path 0 $current]
  }
  return $path
}

# PLACEABLE POINTS
# Cells go into the core outside the partitions. A point in a partition's halo is taken as well, since the
# legalizer moves the buffer out of it to the nearest site, less than the halo's width away.
set core [$block getCoreArea]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc placeable {x y} {
  if {$x < [$::core xMin] || $x > [$::core xMax] || $y < [$::core yMin] || $y > [$::core yMax]} {
    return 0
  }
  foreach keep_out $::keep_outs {
    lassign $keep_out x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# The buffer's point on a path: where half of the path's resistance lies behind it, or else the
# placeable point whose resistance from the driver is nearest to that. Points are tried every
# micrometer along each segment. Returns {x y from to}, the segment's two nodes, or "" if none is
# placeable.
proc split_point {path} {
  set half [expr {[dict get $::distance [lindex $path end]] / 2.0}]
  set step [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set start [dict get $::distance $from]
    set resistance [expr {[dict get $::distance $to] - $start}]
    for {set offset 0} {$offset <= $length} {incr offset $step} {
      set fraction [expr {$length == 0 ? 0.0 : double($offset) / $length}]
      set x [expr {round($x1 + ($x2 - $x1) * $fraction)}]
      set y [expr {round($y1 + ($y2 - $y1) * $fraction)}]
      set gap [expr {abs($start + $resistance * $fraction - $half)}]
      if {[placeable $x $y] && ($best eq "" || $gap < $best_gap)} {
        set best [list $x $y $from $to]
        set best_gap $gap
      }
    }
  }
  return $best
}

# REPAIR
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getBBox] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getBBox] [$bterm getName]]
    }
  }
  return ""
}

# The net's loads by their timing names, each with its node of the wire
proc load_nodes {net} {
  set loads [dict create]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      dict set loads [get_full_name $pin] [list $pin [pin_node [$iterm getBBox]]]
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    set bterm [sta::sta_to_db_port $port]
    dict set loads [get_full_name $port] [list $port [pin_node [$bterm getBBox]]]
  }
  return $loads
}

# Plans a buffer on one net at the split point of the path to its worst pin. The loads whose paths from
# the driver pass through the split segment go behind the buffer. Returns {net x y loads}, with loads
# empty when every load goes behind it, or "" when the net is left as it is.
proc plan_buffer {net worst_pin} {
  set db_net [sta::sta_to_db_net $net]
  set name [get_full_name $net]
  lassign [driver_of $db_net] driver_box driver_name
  if {$driver_box eq ""} {
    note "$name: no driver, left as it is"
    return ""
  }
  build_graph $db_net
  shortest_paths [pin_node $driver_box]
  set loads [load_nodes $net]
  if {![dict exists $loads $worst_pin] || ![dict exists $::distance [lindex [dict get $loads $worst_pin] 1]]} {
    note "$name: $worst_pin is not reached by the wire from $driver_name, left as it is"
    return ""
  }
  set path [path_to [lindex [dict get $loads $worst_pin] 1]]
  set point [split_point $path]
  if {$point eq ""} {
    note "$name: no placeable point on the wire to $worst_pin, left as it is"
    return ""
  }
  lassign $point x y from to
  set total [dict get $::distance [lindex $path end]]
  set share [expr {$total == 0 ? 0.0 : ([dict get $::distance $from] + [segment_resistance $from [list $x $y]]) / $total}]
  if {$share < 0.25 || $share > 0.75} {
    note [format "%s: the placeable point nearest to half of the wire's resistance has %.0f%% behind it" $name \
      [expr {100 * $share}]]
    return ""
  }
  set behind {}
  dict for {load entry} $loads {
    lassign $entry pin load_node
    if {![dict exists $::distance $load_node]} {
      continue
    }
    set load_path [path_to $load_node]
    set index [lsearch -exact $load_path $from]
    if {$index >= 0 && [lindex $load_path [expr {$index + 1}]] eq $to} {
      lappend behind $pin
    }
  }
  set step [$::block getDbUnitsPerMicron]
  note [format "%s: buffer at (%.1f, %.1f) um, %.2f of %.2f kOhm from %s, before %d of %d loads" $name \
    [expr {double($x) / $step}] [expr {double($y) / $step}] [expr {[dict get $::distance $from] / 1000.0}] \
    [expr {[dict get $::distance [lindex $path end]] / 1000.0}] $driver_name [llength $behind] [dict size $loads]]
  if {[llength $behind] == [dict size $loads]} {
    set behind {}
  }
  return [list $net [expr {double($x) / $step}] [expr {double($y) / $step}] $behind]
}

# Inserts a planned buffer and returns the names of the two nets that it leaves
proc insert_planned {plan} {
  lassign $plan net x y behind
  set options [list -net $net -buffer_cell [lindex [get_lib_cells */$::env(SLEW_BUFFER)] 0] \
    -location [list $x $y] -buffer_name slew_buffer_]
  if {[llength $behind] > 0} {
    lappend options -load_pins $behind
  }
  set buffer [sta::sta_to_db_inst [insert_buffer {*}$options]]
  incr ::buffers
  return [list [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]]
}

# DRIVER SIZING
# A net that cannot take a buffer (a memory bus lane, whose net is not to be touched, or a wire without a
# placeable point near its middle) has its driver sized up within its family instead: same function and
# threshold voltage, larger drive. The wire stays, so each size is timed on the extraction, and the first
# that brings the pin within its limit is kept if no other pin goes over and neither the worst setup nor
# the worst hold slack falls. Registers, clock cells and partitions keep their cells.
set families [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set master_name [$master getName]
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_(ASAP7_75t_[LR])$} $master_name -> base flavour]} {
      continue
    }
    set dont_use 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $master_name]} {
        set dont_use 1
      }
    }
    if {!$dont_use} {
      dict lappend families ${base}_$flavour [list $master_name [$master getWidth]]
    }
  }
}

# The family's cells wider than the cell, narrowest first
proc larger_cells {master} {
  set master_name [$master getName]
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_(ASAP7_75t_[LR])$} $master_name -> base flavour]
      || ![dict exists $::families ${base}_$flavour]} {
    return {}
  }
  set larger {}
  foreach entry [lsort -integer -index 1 [dict get $::families ${base}_$flavour]] {
    lassign $entry candidate width
    if {$width > [$master getWidth]} {
      lappend larger $candidate
    }
  }
  return $larger
}

proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
}

# Returns the driver's instance when a size was kept, else ""
proc size_driver {net worst_pin} {
  set name [get_full_name $net]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    note "$name: driven by a port, left as it is"
    return ""
  }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [on_clock $inst]} {
    note "$name: driven by a partition, a register or a clock cell, left as it is"
    return ""
  }
  set original [[$inst getMaster] getName]
  set violators [lmap violator [slew_violators] {lindex $violator 0}]
  lassign [worst_slacks] setup hold
  foreach candidate [larger_cells [$inst getMaster]] {
    replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
    set now [lmap violator [slew_violators] {lindex $violator 0}]
    lassign [worst_slacks] new_setup new_hold
    set added [llength [lmap pin $now {expr {$pin in $violators ? [continue] : $pin}}]]
    if {$worst_pin ni $now && $added == 0 && $new_setup >= $setup - 0.1 && $new_hold >= $hold - 0.1} {
      note [format "%s: %s %s -> %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $name [get_full_name $cell] \
        $original $candidate $setup $new_setup $hold $new_hold]
      return $inst
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$original] 0]
  note "$name: no larger $original brings $worst_pin within its limit, left as it is"
  return ""
}

set report [open $report_file w]
puts $report "mode func, corners slow fast, buffer $::env(SLEW_BUFFER)"
close $report
report_figures "before the repair"

set passes $::env(SLEW_PASSES)
set ::buffers 0
set ::resized 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  set violators [slew_violators]
  if {[llength $violators] == 0} {
    break
  }
  note "pass $pass: [llength $violators] pins over their limit"

  # The nets over the limit, each with its worst pin
  set nets [dict create]
  foreach violator $violators {
    lassign $violator pin_name slew
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      note "$pin_name: no net, left as it is"
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net getWire] eq "NULL"} {
      note "$pin_name: a clock or unrouted net, left as it is"
      continue
    }
    if {![dict exists $nets [get_full_name $net]]} {
      dict set nets [get_full_name $net] [list $net $pin_name $slew]
    }
  }
  set plans {}
  set sized {}
  dict for {name entry} $nets {
    lassign $entry net pin_name slew
    note "$name: $pin_name at $slew ps"
    set plan ""
    if {![[sta::sta_to_db_net $net] isDoNotTouch]} {
      set plan [plan_buffer $net $pin_name]
    }
    if {$plan ne ""} {
      lappend plans $plan
    } elseif {[set driver [size_driver $net $pin_name]] ne ""} {
      lappend sized $driver
    }
  }
  if {[llength $plans] + [llength $sized] == 0} {
    note "pass $pass: no net can take a buffer or a larger driver"
    break
  }

  # Fillers go and the incremental global route starts before the first change
  eco_route_begin
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set touched {}
  foreach plan $plans {
    lappend touched {*}[insert_planned $plan]
  }
  set free {}
  foreach inst $sized {
    incr ::resized
    lappend free $inst [$inst getPlacementStatus]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }

  # LEGALIZE
  # The new buffers and the sized drivers are legalized and every other cell stays where it is. A sized
  # lane repeater is FIRM, and keeps that status after it.
  foreach {inst status} $free {
    $inst setPlacementStatus PLACED
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [lsearch -exact $free $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  foreach {inst status} $free {
    $inst setPlacementStatus $status
  }

  # ROUTE AND EXTRACT
  # OpenRCX runs on the written database in a session of its own, as in the post-route fix.
  route_touched [lsort -unique $touched] $stage
  set spef [file rootname $::env(OUTPUT_DB)].spef
  set extract [list env INPUT_DB=$::env(OUTPUT_DB) OUTPUT_SPEF=$spef {*}[auto_execok openroad] \
    -exit -no_init -threads [ord::thread_count] [file join $script_dir extract.tcl]]
  if {[catch {exec {*}$extract >@ stdout 2>@ stderr} message]} {
    utl::error FLW 121 "extraction of pass $pass failed: $message"
  }
  read_extraction $spef
  report_figures "pass $pass, routed and extracted"
}

# CHECK
# A stage that changed nothing writes its input as it is.
if {$::buffers + $::resized == 0} {
  write_db $::env(OUTPUT_DB)
}
set left [slew_violators]
foreach violator $left {
  note "left over the limit: [lindex $violator 0] at [lindex $violator 1] ps"
}
note "$::buffers buffers added, $::resized drivers sized, [llength $left] pins over their limit"
