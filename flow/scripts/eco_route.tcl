# ECO ROUTE
# The physical ECO and the post-route fix edit a routed, filled block and route again only the nets
# that they touched. eco_route_begin comes before the edits, and route_touched after them: it routes,
# fills, writes OUTPUT_DB and appends its figures to REPORT_DIR/STAGE.rpt.

proc eco_route_begin {} {
  # Fillers go first, so that new cells find free sites, and come back after routing.
  remove_fillers

  # The routed nets before the edits, so that the route counts every one that loses its wire
  set ::eco_wired [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set ::eco_wired [$net getName] 1
    }
  }
  global_route -start_incremental {*}[eco_route_options]
}

# The changed nets' global routes only estimate their parasitics and guide the detailed router, so
# FastRoute keeps any overflow after a few congestion iterations. The routed quad starts with overflow
# in its south strip, and its hold repair's first parasitics update then stayed 45 minutes in the maze
# router without an end (quad route 14a). Every global_route call sets both options again.
proc eco_route_options {} {
  return [list -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS) -allow_congestion]
}

# The database keeps a port's bus bit as written and escapes the brackets of the other nets' bus bits,
# while the router's reports may print either form.
proc find_block_net {name} {
  set plain [string map {\\ {}} $name]
  foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc route_touched {touched stage} {
  set block [ord::get_db_block]
  set report_file [file join $::env(REPORT_DIR) $stage.rpt]

  # Nets that stopped an earlier session's router on a pin without access point lose their wires as well
  set cut_file $::env(ECO_CUT_NETS)
  set cut {}
  if {[file exists $cut_file]} {
    set cut_list [open $cut_file]
    set cut [split [string trim [read $cut_list]] \n]
    close $cut_list
  }

  foreach net_name [lsort -unique [concat $touched $cut]] {
    set net [find_block_net $net_name]
    if {$net eq "NULL"} {
      utl::warn FLW 100 "no net $net_name to route again"
    } elseif {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental {*}[eco_route_options]

  # The count covers every routed net that lost its wire since eco_route_begin, here or in an edit, and
  # the nets to route are all signal nets of two or more pins without a wire, new ones included.
  set rewired 0
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $::eco_wired [$net getName]]} {
      incr rewired
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![$net isConnectedByAbutment]} {
      lappend open $net
    }
  }
  utl::info FLW 88 "$rewired nets to route again, [llength $cut] of them after pin access failures,\
    and [expr {[llength $open] - $rewired}] new nets"

  # CLOCK RULES
  # The router checks the whole block, and it flags every routed CTS_NDR net at its double spacing where
  # it had itself relaxed the rule near the pins: 519 markers on untouched clock nets of the base, most of
  # them M2 beside the rails. Nets that keep their wires drop their rule for the route and get it back after.
  set relaxed {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      lappend relaxed $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 95 "[expr {[llength $relaxed] / 2}] routed clock nets without their rule during the route"

  # ROUTE
  # A pin without access point (DRT-1231) also stops the router on cells that were not touched. The
  # session then adds the pin's net to the cut list and fails, and make starts a fresh one. A second
  # detailed_route in the same session starts from the first one's markers and doubled them.
  set drc_file [file join $::env(REPORT_DIR) ${stage}_drc.rpt]
  set route [list detailed_route -output_drc $drc_file -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
  if {[catch {tee -variable text $route} message]} {
    if {![string match *DRT-1231* $message]} {
      utl::error FLW 89 "detailed route failed: $message"
    }
    set cut_list [open $cut_file a]
    foreach {-> pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 90 "no instance for the pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getName] in $cut} {
        utl::error FLW 91 "the pin $pin stopped the router again after its net lost its wires"
      }
      puts $cut_list [$net getName]
    }
    close $cut_list
    utl::error FLW 92 "pin access stopped the route, nets to cut are in $cut_file"
  }
  foreach {net rule} $relaxed {
    $net setNonDefaultRule $rule
  }

  # A net that the router left without a wire is open, and extraction would time it as a pin load alone
  set unrouted {}
  foreach net $open {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    utl::error FLW 101 "[llength $unrouted] nets left without wires by the route: [lrange $unrouted 0 9]"
  }

  # FILL
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(OUTPUT_DB)

  # REPORT
  set violations 0
  if {[file exists $drc_file]} {
    set drc [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  set report [open $report_file a]
  puts $report "nets routed again $rewired"
  puts $report "routing violations $violations"
  puts $report "instances [llength [$block getInsts]]"
  close $report
  utl::info FLW 93 "routing violations $violations"
}
