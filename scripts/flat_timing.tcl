source [file join [file dirname [info script]] parasitics.tcl]
set top $::env(FLAT_TOP)
set label "flat_timing $::env(FLAT_MODE) $::env(FLAT_CORNER)"
set failures {}

proc stop {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

proc listed {items} {
  set shown [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append shown ", ..."
  }
  return $shown
}

# INPUTS
set parasitics $::env(FLAT_PARASITICS)
set skip_parasitics [expr {$::env(SKIP_PARASITICS) eq "1"}]
set files [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)]
if {!$skip_parasitics} {
  set files [concat $files [dict values $parasitics]]
}
foreach file $files {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}
if {[llength $::env(FLAT_LIBS)] == 0} {
  stop "no libraries for the $::env(FLAT_CORNER) corner"
}

# DESIGN
set_cmd_units -time ps
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# Physical cells have no Liberty view and stand as black boxes. Any other cell or module without a
# definition is a fault of the netlists.
set unlinked {}
set physical 0
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf] || [$inst liberty_cell] ne "NULL"} {
    continue
  }
  set cell [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$} $cell]} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $inst] ($cell)"
  }
}
if {[llength $unlinked] > 0} {
  lappend failures "instances without a definition: [llength $unlinked] ([listed $unlinked])"
}
puts "linked $top with [llength [get_cells -hierarchical *]] instances, $physical physical cells without timing"

# PARASITICS
if {$skip_parasitics} {
  lappend failures "parasitics not read"
} else {
  sta::redirect_string_begin
  dict for {instance spef} $parasitics {
    if {$instance eq $top} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set unknown [regexp -all -line {^Warning \d+: .* not found\.$} $messages]
  if {$unknown > 0} {
    lappend failures "parasitics of nets or pins not in the netlists: $unknown"
  }
  set unannotated [unannotated_nets]
  if {[llength $unannotated] > 0} {
    lappend failures "loaded nets without parasitics: [llength $unannotated] ([listed $unannotated])"
  }
}

# CONSTRAINTS
# Parasitics come first, so that the constraints place the port budgets from the annotated clock tree.
# The budgets count from the register nearest the mean arrival of the top's own registers, as in the
# top's run on the partitions' views, where the partitions are blocks. Flat, the partitions' registers
# would make up 98% of that mean and move the reference 33 ps later (quad route 4), so they are hidden
# from it while the constraints are read.
set partitions [lmap instance [dict keys $parasitics] {expr {$instance eq $top ? [continue] : $instance}}]
set partition_pattern "^([join $partitions |])/"
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  lmap pin [::sta::all_registers_flat {*}$args] {
    expr {[regexp $::partition_pattern [get_full_name $pin]] ? [continue] : $pin}
  }
}
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(FLAT_SDC)
set messages [sta::redirect_string_end]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
puts -nonewline $messages
set unmatched [regexp -all -line {^Warning \d+: .* not found\.$} $messages]
if {$unmatched > 0} {
  lappend failures "constraints that match nothing: $unmatched"
}

# The quad's constraints hold no SRAM of their own, so the partitions' SRAM derates are set here.
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams] > 0} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# SLACK
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    lappend failures "no $check path"
    lappend figures "$check no path"
    continue
  }
  set end [lindex $ends 0]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  lappend figures [format "%s wns %.1f ps tns %.1f ps (%s to %s)" $check $worst $total $from $to]
  if {$worst < 0} {
    lappend failures [format "%s slack %.1f ps" $check $worst]
  }
}
puts "$label: [join $figures {, }]"

if {[llength $failures] > 0} {
  stop [join $failures "; "]
}
puts "$label: PASS"
