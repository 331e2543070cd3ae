set design $::env(DESIGN)
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_OVERLAY)] && $::env(CHECK_OVERLAY) ne ""} {
  read_def -incremental $::env(CHECK_OVERLAY)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc check {condition item} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $item"
  } else {
    puts "FAIL  $item"
    incr ::failures
  }
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# TARGETS
# Utilization, chains, pin sides and macro orientations from the specification, the layer limit from
# the level's locked limits.
set limits [open signoff/$design.limits.toml]
regexp -line {^top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set utilization_limit 46.0
set chain_target [dict get {compute_tile 8 memory_tile 8 quad 4} $design]
set pin_sides [dict get {
  compute_tile {north_* north south_* south east_* east west_* west mem_* west cfg_* west core_* west scan_* west}
  memory_tile {tile* east s_axis_* west m_axis_* west cfg_* west core_* west scan_* west}
  quad {north_* north south_* south east_* east * west}
} $design]

# FLOW SETTINGS
check {$::env(UTILIZATION) <= $utilization_limit / 100} "flow utilization $::env(UTILIZATION)"
check {[layer_level $::env(TOP_LAYER)] <= [layer_level $top_layer]} "flow top layer $::env(TOP_LAYER), limit $top_layer"
check {$::env(SCAN_CHAINS) == $chain_target} "flow scan chains $::env(SCAN_CHAINS), target $chain_target"
check {[lindex $::env(MACRO_HALO) 0] > 0 && [lindex $::env(MACRO_HALO) 1] > 0} "flow macro halo $::env(MACRO_HALO)"

# UTILIZATION
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
if {$design ne "quad"} {
  check {$utilization <= $utilization_limit} [format "utilization %.1f%%" $utilization]
}

# KEEP-OUTS
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows [lmap row [$block getRows] {corners [$row getBBox]}]
foreach macro $macros {
  set halo [$macro getHalo]
  check {$halo ne "NULL"} "halo on [$macro getName]"
  if {$halo eq "NULL"} {
    continue
  }
  lassign [corners [$macro getBBox]] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
  set intruding 0
  foreach row $rows {
    incr intruding [overlap $row $keep_out]
  }
  check {$intruding == 0} "no row inside the keep-out of [$macro getName]"
}

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [corners [$blockage getBBox]]
  }
}
set limit [expr {$::env(CHANNEL_LIMIT) * $dbu}]
foreach first [expr {$design eq "quad" ? {} : $macros}] {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    lassign [corners [$first getBBox]] ax0 ay0 ax1 ay1
    lassign [corners [$second getBBox]] bx0 by0 bx1 by1
    set channel [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}]]
    lassign $channel cx0 cy0 cx1 cy1
    set across_x [expr {$cx1 - $cx0}]
    set across_y [expr {$cy1 - $cy0}]
    if {$across_x < 0 && $across_y > 0 && $across_y < $limit} {
      set channel [list $cx1 $cy0 $cx0 $cy1]
    } elseif {$across_y < 0 && $across_x > 0 && $across_x < $limit} {
      set channel [list $cx0 $cy1 $cx1 $cy0]
    } else {
      continue
    }
    set covered 0
    foreach box $soft {
      incr covered [overlap $box $channel]
    }
    check {$covered > 0} "soft blockage between [$first getName] and [$second getName]"
  }
}

# PIN SIDES
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

set misplaced {}
set wrong_layer {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern stated} $pin_sides {
    if {[string match $pattern [$term getName]]} {
      set side $stated
      break
    }
  }
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      if {$edge ne $side} {
        lappend misplaced "[$term getName] ($edge)"
      }
      set direction [[$box getTechLayer] getDirection]
      if {($edge in {north south} && $direction ne "VERTICAL") || ($edge in {east west} && $direction ne "HORIZONTAL")} {
        lappend wrong_layer "[$term getName] ([[$box getTechLayer] getName])"
      }
    }
  }
}
check {[llength $misplaced] == 0} "pins on their stated sides [lrange $misplaced 0 9]"
check {[llength $wrong_layer] == 0} "pin layers across their edges [lrange $wrong_layer 0 9]"

# MIRROR PAIRS
proc pin_centre {name axis} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set pairs {tx_valid rx_valid tx_tag rx_tag tx_data rx_data tx_credit rx_credit link_up peer_up}
set unpaired {}
set sides [expr {$design eq "compute_tile" ? {north south x east west y} : ($design eq "quad" ? {north south x} : {})}]
foreach {first second axis} $sides {
  foreach {field mirror} [concat $pairs [lreverse $pairs]] {
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {![string match ${first}_${field}* $name]} {
        continue
      }
      set partner [string map [list ${first}_${field} ${second}_${mirror}] $name]
      if {[$block findBTerm $partner] eq "NULL" || [pin_centre $name $axis] != [pin_centre $partner $axis]} {
        lappend unpaired "$name/$partner"
      }
    }
  }
}
check {[llength $unpaired] == 0} "mirror pairs [lrange $unpaired 0 9]"

# MACRO ORIENTATION
proc flush {value edge} {
  return [expr {abs($value - $edge) < 0.27 * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pins_face {macro} {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      if {[[$iterm getBBox] xMin] - [$box xMin] < [$box xMax] - [[$iterm getBBox] xMax]} {
        return west
      }
      return east
    }
  }
}

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  switch -glob "$design $master" {
    "compute_tile fakeram_256x64" {
      if {[string match $::env(SRAM_A) $name]} {
        check {$orientation eq "R0" && [flush [$box xMax] [$core xMax]] && [$box yMin] >= $middle} "data SRAM A $name R0 in the north half of the east edge"
      } else {
        check {$orientation eq "MX" && [flush [$box xMax] [$core xMax]] && [$box yMax] <= $middle} "data SRAM B $name MX in the south half of the east edge"
      }
    }
    "compute_tile fakeram7_128x64" {
      set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
      set facing [expr {[$box xMax] <= $centre_x ? "east" : "west"}]
      check {[flush [$box yMin] [$core yMin]] && [pins_face $macro] eq $facing} "code SRAM $name on the south edge, pins toward the centre"
    }
    "memory_tile fakeram_256x64" {
      set north [flush [$box yMax] [$core yMax]]
      set south [flush [$box yMin] [$core yMin]]
      check {($north && $orientation eq "R0") || ($south && $orientation eq "MX")} "bank $name on the north (R0) or south (MX) edge"
    }
  }
}
if {$design eq "quad"} {
  set strip [lsort -integer -index 1 [lmap macro $macros {list $macro [[$macro getBBox] xMin]}]]
  set order [lmap entry $strip {[[lindex $entry 0] getMaster] getName}]
  set names [lmap entry [lrange $strip 1 end] {[lindex $entry 0] getName}]
  check {$order eq {memory_tile compute_tile compute_tile compute_tile compute_tile} && $names eq [lsort -dictionary $names]} \
    "memory tile at the west end, then tiles 0 to 3: $names"
  set widest 0
  foreach left [lrange $strip 0 end-1] right [lrange $strip 1 end] {
    set widest [expr {max($widest, [[[lindex $right 0] getBBox] xMin] - [[[lindex $left 0] getBBox] xMax])}]
  }
  check {$widest <= 10.0 * $dbu} [format "channels at most 10 um, widest %.2f um" [expr {$widest / double($dbu)}]]
  check {[lsort -unique [lmap macro $macros {$macro getOrient}]] eq "R0"} "partitions R0"
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach macro $macros {
      if {[overlap [corners [$inst getBBox]] [corners [$macro getBBox]]]} {
        incr inside
      }
    }
  }
  check {$inside == 0} "top cells only in strips and channels, $inside inside partitions"
}
if {$design eq "memory_tile"} {
  set north_banks 0
  foreach macro $macros {
    incr north_banks [flush [[$macro getBBox] yMax] [$core yMax]]
  }
  check {[llength $macros] == 8 && $north_banks == 4} "eight banks, four on each edge"
}

# SCAN CHAINS
# Each chain is followed from scan_in through buffers and inverters to the SI of a scan flop or the D of
# a lockup latch, and on from its output, until it reaches scan_out.
proc next_elements {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend found [list cell $inst]
      }
    }
  }
  return $found
}

set stitched 0
set complete 0
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set reached ""
  while {$net ne "NULL" && $length <= 100000} {
    set elements [next_elements $net]
    set cells [lsearch -all -inline -index 0 $elements cell]
    set ports [lsearch -all -inline -index 0 $elements port]
    if {[llength $cells] == 1} {
      set inst [lindex $cells 0 1]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr length
      }
      set output [expr {[string match SDFH* [[$inst getMaster] getName]] ? "QN" : "Q"}]
      set net [[$inst findITerm $output] getNet]
    } else {
      if {[llength $cells] == 0 && [list port "scan_out\[$chain\]"] in $ports} {
        set reached "scan_out\[$chain\]"
      }
      break
    }
  }
  set closed [expr {$reached eq "scan_out\[$chain\]" && $length > 0}]
  check $closed "chain $chain from scan_in\[$chain\] to scan_out\[$chain\], $length flops"
  incr complete $closed
  incr stitched $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [string match SDFH* [[$inst getMaster] getName]]
}
check {$complete == $chain_target} "$complete chains, target $chain_target"
check {$stitched == $scan_flops} "$stitched of $scan_flops scan flops in chains"

# ROUTING LAYERS
# The placed design has supply wires and pins only, and the flow routes signals up to its TOP_LAYER.
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > [layer_level $top_layer]} {
        lappend above "[$net getName] [[$wire getTechLayer] getName]"
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_level $top_layer]} {
        lappend above "[$term getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
check {[llength [lsort -unique $above]] == 0} "nothing above $top_layer [lrange [lsort -unique $above] 0 9]"

if {$failures > 0} {
  utl::error FLW 40 "$design: $failures floorplan and scan checks failed"
}
puts "$design: floorplan and scan checks passed"
