# The cells on the paths under SETUP_MARGIN take the LVT cell of the same footprint, which changes no wire
proc swap_for_setup {} {
  set swapped 0
  for {set round 1} {$round <= 20} {incr round} {
    set changed 0
    set paths [find_timing_paths -path_delay max -group_path_count 200 -slack_max $::env(SETUP_MARGIN)]
    foreach path_end $paths {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[sta::Pin_is_top_level_port $pin]} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master_name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_R $master_name]} {
          continue
        }
        set faster [[ord::get_db] findMaster [string range $master_name 0 end-1]L]
        if {$faster ne "NULL" && [$inst swapMaster $faster]} {
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
    incr swapped $changed
    utl::info FLW 75 "round $round: $changed cells to LVT"
  }
  return $swapped
}
