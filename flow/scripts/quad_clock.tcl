# QUAD CLOCK STRUCTURE
# core_clk enters at the west pin and runs east on a trunk of buffers in the south strip, short enough
# between buffers that wire is a small part of its delay: a branch that is late by wire and one that is
# padded by buffers to meet it part again at the fast corner, where buffers speed up and wires do not.
# Taps hang on the trunk at the west strip, at each channel and at the east strip. Each register tap
# gathers the top's core_clk registers that lie nearer to it than to any other, and the tree builder
# grows a small tree below it. Each partition's clock pin hangs on a tap of its own beside the pin, and
# the divider's gate on the first trunk net, beside the clock pin. Once the trees are built, every
# register of the quad, the top's on either clock and each partition's behind its insertion delay, is
# brought to one arrival, the latest that the trunk allows, by delay buffers in front of the taps and of
# cfg_clk's tree.

# Mean arrival of the registers below a net
proc domain_arrival {root} {
  set pins [registers_below $root]
  if {[llength $pins] == 0} {
    utl::error FLW 61 "no register below [$root getName]"
  }
  return [mean_arrival $pins]
}

# The partitions' views come with the mean arrival at their registers, which their port budgets take
# as the clock's arrival.
proc view_insertion {cell} {
  foreach lib $::env(PARTITION_SLOW_LIBS) {
    if {[file rootname [file tail $lib]] eq "${cell}_slow"} {
      set handle [open [file rootname $lib].clock]
      set text [read $handle]
      close $handle
      if {[regexp {core_clk ([0-9.]+)} $text -> value]} {
        return $value
      }
    }
  }
  utl::error FLW 55 "no clock insertion for $cell beside the partitions' slow views"
}

# Builds the trunk and the taps, with the partitions' clock pins unconnected, and returns the nets that
# the tree builder is to grow trees below
proc quad_trunk {block partitions} {
  set units [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm core_clk] getNet]
  set die [$block getDieArea]

  # Tap places: the west strip, the channel west of each partition after the first, the east strip
  set ordered [lsort -integer -index 1 [lmap partition $partitions {list $partition [lindex [$partition getLocation] 0]}]]
  set places [list [expr {[lindex $ordered 0 1] / 2}]]
  foreach entry [lrange $ordered 1 end] {
    lappend places [expr {[lindex $entry 1] - int($::env(QUAD_CHANNEL) * $units / 2)}]
  }
  set last [lindex $ordered end 0]
  lappend places [expr {([lindex [$last getLocation] 0] + [[$last getMaster] getWidth] + [$die xMax]) / 2}]

  # Trunk: a buffer at the west strip's tap place and every TRUNK_STEP east of it, in the south strip
  set trunk_y [expr {int(($::env(CORE_MARGIN) + 0.5) * $units)}]
  set step [expr {int($::env(TRUNK_STEP) * $units)}]
  set trunk_places {}
  for {set x [lindex $places 0]} {$x <= [lindex $places end]} {incr x $step} {
    lappend trunk_places $x
  }
  set trunk_nets {}
  set input $port_net
  set index 0
  foreach x $trunk_places {
    set trunk [clock_buffer clktrunk_$index $::env(TRUNK_BUFFER) $input $x $trunk_y]
    set input [[$trunk findITerm Y] getNet]
    lappend trunk_nets [list $x $input]
    incr index
  }

  # The trunk net of the buffer nearest to each tap place
  set tap_nets {}
  foreach place $places {
    set nearest [lindex $trunk_nets 0]
    foreach entry $trunk_nets {
      if {abs([lindex $entry 0] - $place) < abs([lindex $nearest 0] - $place)} {
        set nearest $entry
      }
    }
    lappend tap_nets [lindex $nearest 1]
  }

  # Divider gate
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match u_divider* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
    }
  }
  if {$gate eq ""} {
    utl::error FLW 63 "no clock gate in the divider"
  }
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect [lindex $tap_nets 0]

  # Register taps: each core_clk register on the port's net joins the tap of the nearest trunk place on
  # its own half of the die. With one tap for both strips, the trees below the taps crossed the
  # partitions and gave 144 ps of clock slew at the typical corner (quad route 2).
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set groups [dict create]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} {
      continue
    }
    lassign [centre [[$iterm getInst] getBBox]] x y
    set nearest 0
    for {set k 1} {$k < [llength $places]} {incr k} {
      if {abs($x - [lindex $places $k]) < abs($x - [lindex $places $nearest])} {
        set nearest $k
      }
    }
    set side [expr {$y > $middle ? "north" : "south"}]
    dict lappend groups [list $nearest $side] $iterm
  }
  set tree_nets [list [[$gate findITerm GCLK] getNet]]
  dict for {group pins} $groups {
    lassign $group k side
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [centre [[$iterm getInst] getBBox]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set tap [clock_buffer clkregs_${k}_$side $::env(TAP_BUFFER) [lindex $tap_nets $k] \
      [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    set tap_net [[$tap findITerm Y] getNet]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tree_nets $tap_net
    utl::info FLW 64 [format "tap %d %s at x %.1f um: %d registers" $k $side [expr {[lindex $places $k] / double($units)}] [llength $pins]]
  }

  # Partition taps
  set index 0
  foreach entry $ordered {
    set pin [[lindex $entry 0] findITerm core_clk]
    lassign [centre [$pin getBBox]] x y
    set tap [clock_buffer clktap_$index $::env(TAP_BUFFER) [lindex $tap_nets $index] [expr {$x - 2 * $units}] $y]
    $pin connect [[$tap findITerm Y] getNet]
    incr index
  }
  return $tree_nets
}

# Pads the taps and the gate so that every register meets the latest arrival
proc quad_balance {block partitions} {
  # The trunk runs in the south strip with few wires beside it, and is extracted at 0.116 fF and
  # 19.3 ohm a micron where the estimate for M5 gives 0.172 fF. Balanced on that estimate, the east taps
  # arrived up to 84 ps before the west ones once routed (route 8), so the balance, and the repairs after
  # it, take the trunk's extracted figures.
  set_wire_rc -clock -resistance 0.0193 -capacitance 0.116
  estimate_parasitics -placement
  set gate_clock ""
  set items {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkregs_* $name]} {
      set root [[$inst findITerm Y] getNet]
      lappend items [list [$inst findITerm A] [list domain_arrival $root] 0.0 $name]
    } elseif {[string match u_divider* $name] && [string match ICG* [[$inst getMaster] getName]]} {
      # cfg_clk is padded after its gate, in front of its tree. OpenSTA gives a generated clock the slow
      # corner's latency up to its source at the fast corner too, so delay there showed as 300 ps hold
      # misses at the fast corner that a session of one corner does not have.
      set root [[$inst findITerm GCLK] getNet]
      set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        utl::error FLW 68 "cfg_clk drives [llength $loads] pins where its tree's root buffer was expected"
      }
      lappend items [list [lindex $loads 0] [list domain_arrival $root] 0.0 $name]
    }
  }
  foreach partition $partitions {
    set pin [$partition findITerm core_clk]
    set tap [[$pin getNet] getFirstOutput]
    set insertion [view_insertion [[$partition getMaster] getName]]
    lappend items [list [[$tap getInst] findITerm A] [list iterm_arrival $pin] $insertion [$partition getName]]
  }

  set target 0.0
  foreach item $items {
    lassign $item iterm measure insertion name
    set arrival [expr {[{*}$measure] + $insertion}]
    utl::info FLW 65 [format "%s: registers at %.1f ps" $name $arrival]
    set target [expr {max($target, $arrival)}]
  }
  utl::info FLW 66 [format "every register aimed at %.1f ps" $target]
  foreach item $items {
    lassign $item iterm measure insertion name
    pad_clock $iterm [expr {$target - $insertion}] $measure
  }

  # Legalizing spreads each chain of delay buffers, which moved branches by up to 115 ps, so the chains
  # are measured again after it: a late branch loses the delay buffers nearest its input, an early one
  # gets more.
  # Packed into the bottom row beside tile 2's tap, the chains' buffers dropped VSS by 2.01% against 2%
  # there (quad route 4), so each keeps four free sites on either side.
  for {set round 1} {$round <= 2} {incr round} {
    set_placement_padding -instances [get_cells clkdelay_*] -left 4 -right 4
    detailed_placement
    estimate_parasitics -placement
    foreach item $items {
      lassign $item iterm measure insertion name
      set wanted [expr {$target - $insertion}]
      unpad_clock $iterm $wanted $measure
      lassign [pad_clock $iterm $wanted $measure] added arrival
      utl::info FLW 67 [format "round %d, %s: registers at %.1f ps" $round $name [expr {$arrival + $insertion}]]
    }
  }
}
