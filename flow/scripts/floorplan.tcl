set design $::env(DESIGN)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ports {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

proc instances_of {master_name {pattern *}} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# MACRO PLACEMENT
# fakeram pins are 0.024 um squares on M4, so a macro is moved by less than one M4 pitch toward the core
# centre until its pins sit on M4 tracks. Otherwise the router reaches them off-track.
proc place_macro_on_track {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set grid [$block findTrackGrid [[$block getTech] findLayer M4]]
  set tracks [$grid getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      break
    }
  }
  set shift [expr {([lindex $tracks 0] - $pin_y) % $pitch}]
  set core [$block getCoreArea]
  if {[[$inst getBBox] yMax] + $shift > [$core yMax]} {
    set shift [expr {$shift - $pitch}]
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) + $shift}]
  $inst setPlacementStatus FIRM
}

proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      if {[[$iterm getBBox] xMin] - [$box xMin] < [$box xMax] - [[$iterm getBBox] xMax]} {
        return west
      }
      return east
    }
  }
}

# Each macro gets a halo, and a strip in front of its pin edge that global placement fills to half at most.
# fakeram inputs need about five hold buffers each at the pin edge.
proc keep_out {inst halo_x halo_y hold_room} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hx [expr {round($halo_x * $dbu)}]
  set hy [expr {round($halo_y * $dbu)}]
  set room [expr {round($hold_room * $dbu)}]
  odb::dbBox_create $inst $hx $hy $hx $hy
  if {$room == 0} {
    return
  }
  set box [$inst getBBox]
  if {[pin_side $inst] eq "west"} {
    set strip [list [expr {[$box xMin] - $hx - $room}] [$box yMin] [expr {[$box xMin] - $hx}] [$box yMax]]
  } else {
    set strip [list [expr {[$box xMax] + $hx}] [$box yMin] [expr {[$box xMax] + $hx + $room}] [$box yMax]]
  }
  set blockage [odb::dbBlockage_create $block {*}$strip]
  $blockage setMaxDensity 50.0
}

# Macros go in place for a given core: data SRAMs A and B at the compute tile's east edge, the code SRAM
# on its south edge, and the memory tile's banks along its north and south edges.
proc place_macros {design} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  set x1 [um [$core xMax]]
  set y1 [um [$core yMax]]
  lassign $::env(MACRO_HALO) halo_x halo_y
  switch $design {
    compute_tile {
      set sram_a [instances_of fakeram_256x64 $::env(SRAM_A)]
      set sram_b [instances_of fakeram_256x64 $::env(SRAM_B)]
      set code_sram [instances_of fakeram7_128x64]
      if {[llength $sram_a] != 1 || [llength $sram_b] != 1 || [llength $code_sram] != 1} {
        utl::error FLW 1 "expected one data SRAM A, one data SRAM B and one code SRAM"
      }
      set data_width [um [[$sram_a getMaster] getWidth]]
      set data_height [um [[$sram_a getMaster] getHeight]]
      place_macro_on_track $sram_a [expr {$x1 - $data_width}] [expr {$y1 - $data_height}] R0
      place_macro_on_track $sram_b [expr {$x1 - $data_width}] $y0 MX

      # The code SRAM stands on the south edge just west of the centre, its pins facing east toward the
      # trigger unit.
      set code_width [um [[$code_sram getMaster] getWidth]]
      place_macro_on_track $code_sram [expr {($x0 + $x1) / 2 - $code_width}] $y0 R180
      set macros [list $sram_a $sram_b $code_sram]
    }
    memory_tile {
      set banks [instances_of fakeram_256x64]
      if {[llength $banks] != 8} {
        utl::error FLW 2 "expected eight memory banks, found [llength $banks]"
      }

      # Banks 0 to 3 along the north edge and 4 to 7 along the south edge, each at the east end of its
      # column so that its pin channel lies west of it. The port zone at the east edge holds the tile ports.
      set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
      set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
      set column [expr {($x1 - $x0 - $::env(PORT_ZONE)) / 4}]
      if {$column - $bank_width < 2 * $halo_x + $::env(HOLD_ROOM)} {
        utl::error FLW 3 "memory tile core too narrow for its bank columns"
      }
      for {set k 0} {$k < 4} {incr k} {
        set x [expr {$x0 + ($k + 1) * $column - $bank_width}]
        place_macro_on_track [lindex $banks $k] $x [expr {$y1 - $bank_height}] R0
        place_macro_on_track [lindex $banks [expr {$k + 4}]] $x $y0 MX
      }
      set macros $banks
    }
  }
  return $macros
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQN* [$master getName]]} {
    set scan_master [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
    set scan_growth [expr {$scan_growth + [um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
  }
}
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set port_buffers [expr {[llength [$block getBTerms]] * [um [$port_buffer getWidth]] * [um [$port_buffer getHeight]]}]

# Scan flops, port buffers, taps, lockup latches and repair buffers all arrive after synthesis, and the
# 46% limit is judged on the placed design. The first three are counted exactly and the allowance covers
# the rest. Taps are only known once the macros cut the rows, so a trial core is tapped, measured and
# widened if it falls short.
set row_height 0.27
set site_width 0.054
set margin $::env(CORE_MARGIN)
lassign $::env(MACRO_HALO) halo_x halo_y
set tap_options [list -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y]

if {$design ne "quad"} {
  set die_height [expr {round($::env(PARTITION_HEIGHT) / $row_height) * $row_height}]
  set core_height [expr {$die_height - 2 * $margin}]
  set logic_area [expr {($cell_area + $scan_growth + $port_buffers) * (1.0 + $::env(AREA_ALLOWANCE))}]
  set core_width [expr {ceil(($logic_area + $macro_area) / $::env(UTILIZATION) / $core_height / $site_width) * $site_width}]
  while {1} {
    initialize_floorplan \
      -die_area [list 0 0 [expr {$core_width + 2 * $margin}] $die_height] \
      -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
      -site asap7sc7p5t
    if {[llength [$block getTrackGrids]] == 0} {
      source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
    }
    set macros [place_macros $design]
    tapcell {*}$tap_options
    set tap_area 0.0
    set taps {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
        set tap_area [expr {$tap_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        lappend taps $inst
      }
    }
    set needed [expr {($logic_area + $tap_area + $macro_area) / $::env(UTILIZATION) / $core_height}]
    utl::info FLW 4 [format "cells %.0f, scan %.0f, port buffers %.0f, taps %.0f, macros %.0f um2: core %.3f x %.3f um" \
      $cell_area $scan_growth $port_buffers $tap_area $macro_area $core_width $core_height]
    if {$needed <= $core_width} {
      break
    }
    set core_width [expr {ceil($needed / $site_width) * $site_width}]
    foreach tap $taps {
      odb::dbInst_destroy $tap
    }
  }
} else {
  # QUAD STRIP
  # West to east: a strip, the memory tile, then tiles 0 to 3, with channels between them and a strip at
  # the east end. Partition origins sit on a 0.144 um grid in x and 0.048 um in y, where the M3, M4 and M5
  # tracks of partition and quad coincide, so that partition pins stay on the quad's tracks. Channels are
  # rounded down to stay within their 10 um.
  set memory [instances_of memory_tile]
  set tiles [instances_of compute_tile]
  set partitions [concat $memory $tiles]
  set partition_height [um [[[lindex $partitions 0] getMaster] getHeight]]
  set strip_y [expr {round($::env(QUAD_NORTH_STRIP) / 0.048) * 0.048}]
  set x [expr {ceil($::env(QUAD_STRIP) / 0.144) * 0.144}]
  set origins {}
  foreach partition $partitions {
    lappend origins $x
    set x [expr {floor(($x + [um [[$partition getMaster] getWidth]] + $::env(QUAD_CHANNEL)) / 0.144) * 0.144}]
  }
  set die_width [expr {ceil(([lindex $origins end] + [um [[[lindex $tiles end] getMaster] getWidth]] + $::env(QUAD_STRIP)) / $site_width) * $site_width}]
  set die_height [expr {2 * $strip_y + $partition_height}]
  initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site asap7sc7p5t
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  foreach partition $partitions origin $origins {
    $partition setOrient R0
    $partition setLocation [expr {round($origin * $dbu)}] [expr {round($strip_y * $dbu)}]
    $partition setPlacementStatus FIRM
  }
  set macros $partitions

  # Channel rows are under 14 um wide, and tapcell skips such rows unless told otherwise.
  tapcell {*}$tap_options -row_min_width 1.0
  utl::info FLW 5 [format "quad die %.3f x %.3f um, partitions at x %s" $die_width $die_height [join [lmap origin $origins {format %.3f $origin}] ", "]]
}

set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]

# KEEP-OUTS
# Partitions in the quad need no hold room: their pins lead to their own port registers.
foreach inst $macros {
  keep_out $inst $halo_x $halo_y [expr {$design eq "quad" ? 0 : $::env(HOLD_ROOM)}]
}

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of narrow channels between macros, whose mouths otherwise
# overflow in global routing. Buffers may still be legalized there. The quad's channels are where its
# own cells go, so they stay open.
if {$design ne "quad"} {
  set limit [expr {round($::env(CHANNEL_LIMIT) * $dbu)}]
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set left [expr {max([$a xMin], [$b xMin])}]
      set right [expr {min([$a xMax], [$b xMax])}]
      set bottom [expr {max([$a yMin], [$b yMin])}]
      set top [expr {min([$a yMax], [$b yMax])}]
      if {$right > $left && $bottom > $top && $bottom - $top < $limit} {
        set blockage [odb::dbBlockage_create $block $left $top $right $bottom]
      } elseif {$top > $bottom && $left > $right && $left - $right < $limit} {
        set blockage [odb::dbBlockage_create $block $right $bottom $left $top]
      } else {
        continue
      }
      $blockage setSoft
    }
  }
}

# PINS
proc place_pin_row {pins edge layer start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$edge eq "north" || $edge eq "south"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set die [$block getDieArea]
  set i 0
  foreach pin $pins {
    set along [expr {round(($start + $i * $pitch) * $dbu)}]
    set along [expr {$origin + round(double($along - $origin) / $step) * $step}]
    switch $edge {
      north { set location [list $along [$die yMax]] }
      south { set location [list $along [$die yMin]] }
      east { set location [list [$die xMax] $along] }
      west { set location [list [$die xMin] $along] }
    }
    place_pin -pin_name $pin -layer $layer -location [lmap value $location {expr {$value / double($dbu)}}] \
      -force_to_die_boundary
    incr i
  }
}

proc link_pins {side} {
  set pins {}
  foreach field {tx_valid tx_tag tx_data tx_credit rx_valid rx_tag rx_data rx_credit link_up peer_up} {
    lappend pins {*}[ports ${side}_${field}*]
  }
  return $pins
}

# Link pins are laid out so that each output faces the input it drives in the neighbour: north tx over
# south rx, east tx beside west rx, and so on. The credit, link_up and peer_up pins pair the same way.
proc facing_link_pins {side} {
  set pins {}
  foreach field {rx_valid rx_tag rx_data rx_credit tx_valid tx_tag tx_data tx_credit peer_up link_up} {
    lappend pins {*}[ports ${side}_${field}*]
  }
  return $pins
}

# MEMORY BUS LANES
# Each signal of a tile's memory port has a lane group of four M4 tracks, LANE_PIN_PITCH apart: the compute
# tile's pin stands on the first, and the memory tile's pin for tile k on the k-th. The quad's repeaters
# stand at the memory tile's pin heights, so bus k runs straight on the M6 track beside them over every
# tile it crosses. Groups keep clear of the quad's M6 straps over the tiles. Requests fill the west edge
# from the top down, and responses from the bottom up, around the link and control pins.
proc strap_overlap {low high} {
  set start $::env(LANE_STRAP_START)
  set pitch $::env(LANE_STRAP_PITCH)
  set room $::env(LANE_CLEARANCE)
  set n [expr {int(floor(($low - $start) / $pitch))}]
  foreach k [list [expr {$n - 1}] $n [expr {$n + 1}]] {
    set strap_low [expr {$start + $k * $pitch - $room}]
    set strap_high [expr {$start + $k * $pitch + $::env(LANE_STRAP_HEIGHT) + $room}]
    if {$high > $strap_low && $low < $strap_high} {
      return [list $strap_low $strap_high]
    }
  }
  return {}
}

# Heights of COUNT groups on M4 tracks, from FROM toward TO (down when TO is lower)
proc lane_groups {count from to} {
  set track 0.048
  set offset 0.012
  set span [expr {3 * $::env(LANE_PIN_PITCH)}]
  set step [expr {4 * $::env(LANE_PIN_PITCH)}]
  set down [expr {$to < $from}]
  if {$down} {
    set y [expr {floor(($from - $span - $offset) / $track + 1e-6) * $track + $offset}]
  } else {
    set y [expr {ceil(($from - $offset) / $track - 1e-6) * $track + $offset}]
  }
  set groups {}
  while {[llength $groups] < $count} {
    set strap [strap_overlap $y [expr {$y + $span}]]
    if {$strap ne {}} {
      lassign $strap strap_low strap_high
      if {$down} {
        set y [expr {floor(($strap_low - $span - $offset) / $track + 1e-6) * $track + $offset}]
      } else {
        set y [expr {ceil(($strap_high - $offset) / $track - 1e-6) * $track + $offset}]
      }
      continue
    }
    if {($down && $y < $to) || (!$down && $y + $span > $to)} {
      utl::error FLW 7 "[llength $groups] of $count memory lane groups fit between [format %.3f $from] and [format %.3f $to] um"
    }
    lappend groups $y
    set y [expr {$down ? $y - $step : $y + $step}]
  }
  return $groups
}

# Group height of every memory port signal by its name after the port prefix (req_addr[0] and so on)
proc memory_lanes {low high} {
  # The memory tile has no mem_ ports, so it takes the names from tile 0's port
  set prefix [expr {[llength [ports mem_*]] > 0 ? "mem_" : "tile0_"}]
  set requests {}
  set responses {}
  foreach pin [ports ${prefix}*] {
    set signal [string range $pin [string length $prefix] end]
    if {[string match req_* $signal]} {
      lappend requests $signal
    } else {
      lappend responses $signal
    }
  }
  # Data bits take the outer groups and the controls the inner ones, nearest the memory tile's port logic
  # in the middle of its east edge. With every request in dictionary order, tile 2's req_valid stood 37 um
  # above its clock gates and missed setup by 10 ps (route 13).
  set lanes [dict create]
  set requests [concat [lsort -dictionary [lsearch -all -inline -glob $requests req_wdata*]] \
    [lsort -dictionary [lsearch -all -inline -glob -not $requests req_wdata*]]]
  foreach signal $requests y [lane_groups [llength $requests] $high $low] {
    dict set lanes $signal $y
  }
  set responses [concat [lsort -dictionary [lsearch -all -inline -glob $responses rsp_data*]] \
    [lsort -dictionary [lsearch -all -inline -glob -not $responses rsp_data*]]]
  foreach signal $responses y [lane_groups [llength $responses] $low $high] {
    dict set lanes $signal $y
  }
  return $lanes
}

proc place_lane_pins {prefix lanes lane} {
  foreach signal [dict keys $lanes] {
    set y [expr {[dict get $lanes $signal] + $lane * $::env(LANE_PIN_PITCH)}]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {$prefix eq "mem_" ? [um [$die xMin]] : [um [$die xMax]]}]
    place_pin -pin_name $prefix$signal -layer M4 -location [list $x $y] -force_to_die_boundary
  }
}

set vertical_layer M3
set horizontal_layer M4
set link_pitch 0.096
set top_pin [expr {$y1 - 0.3}]

switch $design {
  compute_tile {
    set sram_a [instances_of fakeram_256x64 $::env(SRAM_A)]
    set sram_b [instances_of fakeram_256x64 $::env(SRAM_B)]
    set code_sram [instances_of fakeram7_128x64]
    # East link pins pass between data SRAMs A and B, and the west link pins stand at the same heights.
    set gap_middle [expr {([um [[$sram_a getBBox] yMin]] + [um [[$sram_b getBBox] yMax]]) / 2}]
    set east_pins [link_pins east]
    set link_start [expr {$gap_middle + ([llength $east_pins] - 1) * $link_pitch / 2}]
    place_pin_row $east_pins east $horizontal_layer $link_start -$link_pitch
    place_pin_row [facing_link_pins west] west $horizontal_layer $link_start -$link_pitch

    # Control pins stand just above the west link pins, the request lanes above them and the response
    # lanes below the link pins.
    set control_pins [concat [ports cfg_*] core_clk core_rst_n scan_en [ports scan_in*] [ports scan_out*]]
    set control_start [expr {$link_start + $link_pitch + 1.0}]
    set control_end [expr {$control_start + ([llength $control_pins] - 1) * $link_pitch}]
    place_pin_row $control_pins west $horizontal_layer $control_start $link_pitch
    set lanes [memory_lanes [expr {$y0 + 0.3}] [expr {$y1 - 0.3}]]
    set lowest_request [tcl::mathfunc::min {*}[lmap signal [dict keys $lanes] {
      expr {[string match req_* $signal] ? [dict get $lanes $signal] : 1e9}}]]
    set highest_response [tcl::mathfunc::max {*}[lmap signal [dict keys $lanes] {
      expr {[string match req_* $signal] ? -1e9 : [dict get $lanes $signal]}}]]
    set link_low [expr {$link_start - ([llength $east_pins] - 1) * $link_pitch}]
    if {$lowest_request < $control_end + 1.5 || $highest_response > $link_low - 1.0} {
      utl::error FLW 8 [format "memory lanes overlap the control or link pins: requests from %.3f, responses to %.3f um" \
        $lowest_request $highest_response]
    }
    place_lane_pins mem_ $lanes 0
    utl::info FLW 9 [format "memory lanes: requests %.3f to %.3f um, responses to %.3f um, control pins %.3f to %.3f um" \
      $lowest_request [expr {$y1 - 0.3}] $highest_response $control_start $control_end]

    # North and south link pins spread over the span between the code SRAM and the data SRAMs, clear of
    # both hold-buffer strips.
    set north_pins [link_pins north]
    set span_west [expr {[um [[$code_sram getBBox] xMax]] + $halo_x + $::env(HOLD_ROOM) + 1.0}]
    set span_east [expr {[um [[$sram_a getBBox] xMin]] - $halo_x - $::env(HOLD_ROOM) - 1.0}]
    set north_pitch [expr {($span_east - $span_west) / ([llength $north_pins] - 1)}]
    place_pin_row $north_pins north $vertical_layer $span_west $north_pitch
    place_pin_row [facing_link_pins south] south $vertical_layer $span_west $north_pitch
  }
  memory_tile {
    # Tile port K takes lane K of each group, so that tile 0's pins face a compute tile's memory pins and
    # the other three buses leave on their own lanes.
    set lanes [memory_lanes [expr {$y0 + 0.3}] [expr {$y1 - 0.3}]]
    foreach tile {tile0 tile1 tile2 tile3} lane {0 1 2 3} {
      place_lane_pins ${tile}_ $lanes $lane
    }

    set west_pins [concat [ports s_axis_*] [ports m_axis_*] [ports cfg_*] core_clk core_rst_n scan_en \
      [ports scan_in*] [ports scan_out*]]
    set west_pitch [expr {floor(($y1 - $y0 - 1.0) / [llength $west_pins] / 0.048) * 0.048}]
    place_pin_row $west_pins west $horizontal_layer $top_pin -$west_pitch
  }
  quad {
    # Each link pin of the quad continues the matching pin of its tile straight through the strip:
    # tile k's north_tx_data[i] becomes north_tx_data[32k+i] at the same x. Tile 3's east pins and the
    # memory tile's stream pins keep their heights.
    set die [$block getDieArea]
    set top [um [$die yMax]]
    set right [um [$die xMax]]
    foreach tile $tiles k {0 1 2 3} {
      lassign [$tile getOrigin] tile_x tile_y
      set master [$tile getMaster]
      foreach mterm [$master getMTerms] {
        if {![regexp {^(north|south|east)_(\w+?)(?:\[(\d+)\])?$} [$mterm getName] -> side field bit]} {
          continue
        }
        set box [$mterm getBBox]
        set x [um [expr {$tile_x + ([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {$tile_y + ([$box yMin] + [$box yMax]) / 2}]]
        if {$side eq "east"} {
          if {$k == 3} {
            place_pin -pin_name [$mterm getName] -layer $horizontal_layer -location [list $right $y] -force_to_die_boundary
          }
          continue
        }
        set width [llength [lsearch -all -glob [lmap term [$master getMTerms] {$term getName}] "${side}_${field}\\\[*"]]
        set index [expr {$bit eq "" ? $k : $width * $k + $bit}]
        set edge [expr {$side eq "north" ? $top : 0}]
        place_pin -pin_name "${side}_${field}\[$index\]" -layer $vertical_layer -location [list $x $edge] -force_to_die_boundary
      }
    }

    lassign [$memory getOrigin] memory_x memory_y
    set lowest $top
    foreach mterm [[$memory getMaster] getMTerms] {
      if {![string match {[sm]_axis_*} [$mterm getName]]} {
        continue
      }
      set box [$mterm getBBox]
      set y [um [expr {$memory_y + ([$box yMin] + [$box yMax]) / 2}]]
      place_pin -pin_name [$mterm getName] -layer $horizontal_layer -location [list 0 $y] -force_to_die_boundary
      set lowest [expr {min($lowest, $y)}]
    }

    # The tiles' scan ports stand between the upper stream input pins, three tracks below each, so that
    # the tiles' chains pass the memory tile in the north strip and the configuration bus in the south one.
    # With every scan port at the bottom of the edge, both took the south strip, whose M4 and M6 tracks
    # along the memory tile were 93% and 82% taken at global route, against 27% and 16% in the north
    # strip (route 14).
    set stream_inputs {}
    foreach mterm [[$memory getMaster] getMTerms] {
      if {[string match s_axis_* [$mterm getName]]} {
        set box [$mterm getBBox]
        lappend stream_inputs [um [expr {$memory_y + ([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set stream_inputs [lsort -real -decreasing $stream_inputs]
    set tile_scan {}
    foreach name [ports scan_in*] {
      foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "compute_tile"} {
          lappend tile_scan $name [string map {scan_in scan_out} $name]
        }
      }
    }
    if {[llength $tile_scan] > [llength $stream_inputs] - 1} {
      utl::error FLW 44 "[llength $tile_scan] tile scan ports and [llength $stream_inputs] stream input pins"
    }
    foreach name $tile_scan y $stream_inputs {
      if {$name ne ""} {
        place_pin_row [list $name] west $horizontal_layer [expr {$y - 0.144}] 0
      }
    }

    # Clock, resets, AXI4-Lite and the other scan ports fill the west edge below the stream pins.
    set west_pins {}
    foreach term [$block getBTerms] {
      if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend west_pins [$term getName]
      }
    }
    set west_pins [lsort -dictionary $west_pins]
    set start [expr {$lowest - 1.0}]
    set west_pitch [expr {floor(($start - $y0 - 0.5) / [llength $west_pins] / 0.048) * 0.048}]
    place_pin_row $west_pins west $horizontal_layer $start -$west_pitch
  }
}

# QUAD FENCES
# Each configuration bus stage sits in the channel west of the tile whose cfg pins it drives, level with them
# and below, clear of the link pins just above them.
# Each link monitor takes the part of the strip next to its tile, beside that link's pins, and leaves the part
# along the die edge to the port buffers. The place stage fills each fence with the cells of the instance it
# is named after. The detailed placer keeps all other cells out of a fence, whatever its region type.
if {$design eq "quad"} {
  proc pin_box {inst pattern} {
    lassign [$inst getOrigin] origin_x origin_y
    set xs {}
    set ys {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[regexp $pattern [$mterm getName]]} {
        set box [$mterm getBBox]
        lappend xs [um [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [um [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }

  # Box corners snap inward to sites and rows, counted from the core's corner.
  proc fence {name box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [expr {round(0.054 * $dbu)}]
    set row [expr {round(0.27 * $dbu)}]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin] + $site - 1) / $site) * $site}]
    set y0 [expr {[$core yMin] + (($y0 - [$core yMin] + $row - 1) / $row) * $row}]
    set x1 [expr {[$core xMin] + (($x1 - [$core xMin]) / $site) * $site}]
    set y1 [expr {[$core yMin] + (($y1 - [$core yMin]) / $row) * $row}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    odb::dbGroup_create $region $name
    utl::info FLW 6 [format "fence %s at (%.3f %.3f) (%.3f %.3f) um" $name [um $x0] [um $y0] [um $x1] [um $y1]]
  }

  set stage_room 10.0
  set monitor_room 4.0
  set monitor_depth 1.9
  set east_monitor_width 4.9
  set east_monitor_room 8.0

  foreach {stage tile_name west_name} {u_cfg_stage1 u_tile1 u_tile0 u_cfg_stage2 u_tile3 u_tile2} {
    set tile [$block findInst $tile_name]
    set west [$block findInst $west_name]
    set channel_x0 [expr {[um [[$west getBBox] xMax]] + $halo_x}]
    set channel_x1 [expr {[um [[$tile getBBox] xMin]] - $halo_x}]
    lassign [pin_box $tile {^cfg_}] - pins_y0 - pins_y1
    fence $stage [list $channel_x0 [expr {$pins_y0 - $stage_room}] $channel_x1 [expr {$pins_y1 + 1.0}]]

    # The core reset synchronizer sits below stage 1, about halfway between the reset pins of the memory
    # tile and of tile 3, so that its output reaches both in one cycle.
    if {$stage eq "u_cfg_stage1"} {
      fence u_core_reset [list $channel_x0 [expr {$pins_y0 - $stage_room - 3.0}] $channel_x1 [expr {$pins_y0 - $stage_room}]]
    }
  }

  foreach tile $tiles k {0 1 2 3} {
    set box [$tile getBBox]
    set north_edge [expr {[um [$box yMax]] + $halo_y}]
    set south_edge [expr {[um [$box yMin]] - $halo_y}]
    lassign [pin_box $tile {^north_}] pins_x0 - pins_x1 -
    fence u_north_monitor$k [list [expr {$pins_x0 - $monitor_room}] $north_edge \
      [expr {$pins_x1 + $monitor_room}] [expr {$north_edge + $monitor_depth}]]
    lassign [pin_box $tile {^south_}] pins_x0 - pins_x1 -
    fence u_south_monitor$k [list [expr {$pins_x0 - $monitor_room}] [expr {$south_edge - $monitor_depth}] \
      [expr {$pins_x1 + $monitor_room}] $south_edge]
  }

  set tile [lindex $tiles end]
  set east_edge [expr {[um [[$tile getBBox] xMax]] + $halo_x}]
  lassign [pin_box $tile {^east_}] - pins_y0 - pins_y1
  fence u_east_monitor [list $east_edge [expr {$pins_y0 - $east_monitor_room}] \
    [expr {$east_edge + $east_monitor_width}] [expr {$pins_y1 + $east_monitor_room}]]
}

write_db $::env(OUTPUT_DB)
