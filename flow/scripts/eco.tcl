read_db $::env(INPUT_DB)
set script_dir [file dirname [info script]]
source [file join $script_dir connectivity.tcl]
source [file join $script_dir eco_route.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set report_file [file join $::env(REPORT_DIR) 5_2_eco.rpt]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# PATCH COMMANDS
# eco_patch.py writes each ECO as calls of these. Every net that one of them touches loses its wires
# before routing.
set touched {}
set new_cells {}
set new_flops {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 80 "no net $name"
  }
  return $net
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_release {net_name} {
  set net [find_net $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  lappend ::touched $net_name
}

proc eco_cell {name master_name pins} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [find_net $net_name]
    lappend ::touched $net_name
  }
  lappend ::new_cells $inst
  return $inst
}

proc eco_flop {name master_name pins domain} {
  set inst [eco_cell $name $master_name $pins]
  lappend ::new_flops [list $inst $domain]
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  lappend ::touched [[$iterm getNet] getName] $net_name
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

proc eco_remove {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend ::touched [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock net of a flop, looked through buffers and inverters up to a clock gate or the port, as the
# stitching of the scan chains finds it
proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# SCAN CHAINS
# Each line: chain position instance cell clock_net
set chains [dict create]
set chain_file [open $::env(SCAN_CHAINS_IN)]
foreach line [split [read $chain_file] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    dict lappend chains [lindex $line 0] [lrange $line 2 end]
  }
}
close $chain_file

# The loads that carry a flop's bit along its chain, from its own output to the next scan input, lockup
# latch or scan_out buffer, through any hold buffers between
proc shift_path {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return [list $iterm]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      foreach bterm [$out getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list $iterm]
        }
      }
      set rest [shift_path $out]
      if {$rest ne ""} {
        return [concat [list $iterm] $rest]
      }
    }
  }
  return ""
}

# A new flop shifts right behind the given register, so its chain grows by one flop and one inversion,
# which the chain file then lists. The hold buffers on the way to the next scan input stay behind the
# new flop where they serve the chain alone.
proc join_chain {flop neighbour} {
  set plain [string map {\\ {}} [$neighbour getName]]
  set position -1
  dict for {chain members} $::chains {
    set position [lsearch -exact -index 0 $members $plain]
    if {$position >= 0} {
      break
    }
  }
  if {$position < 0} {
    utl::error FLW 81 "$plain is in no scan chain"
  }
  set shift_net [[$neighbour findITerm QN] getNet]
  set path [shift_path $shift_net]
  if {$path eq ""} {
    utl::error FLW 82 "no scan input follows $plain in chain $chain"
  }
  set last [[lindex $path end] getInst]
  set next [lindex $members [expr {$position + 1}] 0]
  if {$next ne "" && [string map {\\ {}} [$last getName]] ne $next} {
    utl::error FLW 94 "the chain file has $next after $plain, the database [$last getName]"
  }
  set moved [lindex $path 0]
  foreach iterm [lrange $path 0 end-1] {
    if {[llength [[[[$iterm getInst] findITerm Y] getNet] getITerms]] != 2} {
      set moved [lindex $path end]
    }
  }
  set flop_out [[$flop findITerm QN] getNet]
  lappend ::touched [[$moved getNet] getName] [$flop_out getName] [[[$neighbour findITerm SE] getNet] getName]
  $moved disconnect
  $moved connect $flop_out
  [$flop findITerm SI] connect $shift_net
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set entry [list [string map {\\ {}} [$flop getName]] [[$flop getMaster] getName] [lindex $members $position 2]]
  dict set ::chains $chain [linsert $members [expr {$position + 1}] $entry]
  utl::info FLW 83 "[$flop getName] shifts in chain $chain after $plain"
}

# ECO
# The patch of each ECO is found between the database as it stands and the ECO's synthesized netlist,
# then applied, and its new cells are placed beside the cells that they connect and legalized.
proc apply_eco {name netlist} {
  set block [ord::get_db_block]
  set database [file join $::env(REPORT_DIR) ${name}_database.txt]
  set patch [file join $::env(REPORT_DIR) ${name}_patch.tcl]
  write_connectivity $block $database
  if {[catch {exec python3 [file join $::script_dir eco_patch.py] \
      --liberty {*}$::env(SLOW_LIBS) --database $database --netlist $netlist --prefix $name \
      --patch $patch --report [file join $::env(REPORT_DIR) ${name}_patch.rpt] 2>@1} message]} {
    utl::error FLW 84 "no patch for $name: $message"
  }
  puts $message

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set ::new_cells {}
  set ::new_flops {}
  source $patch

  # PLACE
  # Each new cell goes to the centre of the placed cells that share its nets, new cells that connect
  # only to new cells in later passes.
  set placed {}
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $::new_cells {
      if {[$inst getName] in $placed} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && ([dict exists $before [$neighbour getName]] || [$neighbour getName] in $placed)} {
            lassign [centre $neighbour] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0 || $pass == 3} {
        if {[llength $xs] == 0} {
          lassign [centre [[$block findInst [lindex $placed 0]]]] x y
          set xs [list $x]
          set ys [list $y]
        }
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
        lappend placed [$inst getName]
      }
    }
  }

  # CLOCK AND SCAN
  # A new flop takes the clock leaf of the nearest register behind the same clock gate, and shifts
  # right after that register.
  foreach entry $::new_flops {
    lassign $entry flop domain
    lassign [centre $flop] x y
    set nearest ""
    foreach inst [$block getInsts] {
      if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
      }
      lassign [centre $inst] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {($nearest eq "" || $distance < $best) && [[clock_branch $inst] getName] eq $domain} {
        set nearest $inst
        set best $distance
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 85 "no register is clocked from $domain"
    }
    set leaf [[$nearest findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    lappend ::touched [$leaf getName]
    join_chain $flop $nearest
    utl::info FLW 86 "[$flop getName] clocked from [$leaf getName] beside [$nearest getName]"
  }

  # LEGALIZE
  # Only the new cells may move: the others are locked around the legalization and placed again after
  # it. New cells keep a site free on each side, so that they take no access point from a routed
  # neighbour's pins.
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  if {[llength $::new_cells] > 0} {
    set_placement_padding -instances [get_cells [lmap inst $::new_cells {$inst getName}]] -left 1 -right 1
    detailed_placement
  }
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  # COUNTS
  set added 0
  set moved 0
  set present {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name]} {
      incr added
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend ::touched [[$iterm getNet] getName]
        }
      }
    } elseif {[dict get $before $inst_name] ne [$inst getLocation]} {
      incr moved
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend ::touched [[$iterm getNet] getName]
        }
      }
    }
    dict set present $inst_name 1
  }
  set removed 0
  foreach inst_name [dict keys $before] {
    if {![dict exists $present $inst_name]} {
      incr removed
    }
  }
  utl::info FLW 87 "$name: $added instances added, $removed removed, $moved moved"
  set report [open $::report_file a]
  puts $report "$name instances added $added removed $removed moved $moved"
  close $report
}

# APPLY
set report [open $report_file w]
close $report
eco_route_begin
apply_eco eco_a $::env(ECO_A_CONNECTIVITY)
apply_eco eco_b $::env(ECO_B_CONNECTIVITY)

set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "# chain position instance cell clock_net"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $chain] {
    puts $chain_file "$chain $position [join $member]"
    incr position
  }
}
close $chain_file

# ROUTE
route_touched $touched 5_2_eco

