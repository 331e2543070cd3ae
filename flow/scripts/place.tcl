read_db $::env(INPUT_DB)
foreach lib [concat $::env(SLOW_LIBS) $::env(PARTITION_LIBS)] {
  read_liberty $lib
}
set design $::env(DESIGN)
set block [ord::get_db_block]
set report_file [file join $::env(REPORT_DIR) 3_place.rpt]

# CONSTRAINTS
# scan_en stays live while placing so that repair buffers its net, which reaches every scan flop. The
# report holds it low again, as the functional mode does. A constraint that names no object only warns
# in OpenSTA, so the warnings are counted here.
set ::env(SCAN_EN_FREE) 1
tee -quiet -variable sdc_messages [list read_sdc $::env(FUNC_SDC)]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_messages]
puts $sdc_messages
if {$unmatched > 0} {
  utl::error FLW 30 "$unmatched constraints in $::env(FUNC_SDC) match nothing"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

# GLOBAL PLACEMENT
buffer_ports

# QUAD FENCES, TIES, REPEATERS AND PORT NETS
if {$design eq "quad"} {
  source [file join [file dirname [info script]] quad_place.tcl]
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

if {$design eq "quad"} {
  quad_after_global_placement
}

# SCAN STITCHING
source [file join [file dirname [info script]] scan.tcl]
eliminate_dead_logic

# REPAIR
estimate_parasitics -placement
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
set wire_options [expr {[info exists ::env(MAX_WIRE_LENGTH)] ? [list -max_wire_length $::env(MAX_WIRE_LENGTH)] : {}}]
repair_design -slew_margin $slew_margin {*}$wire_options
global_connect

# DETAILED PLACEMENT
# The partial blockages in front of the SRAM pins only steer global placement. Legalization treats them
# as hard, and the hold buffers that they make room for arrive later, so they go now.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY AND MACRO CHECKS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 32 "$unconnected supply pins are not connected"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax] || ![$inst isFixed]} {
    utl::error FLW 33 "[$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      utl::error FLW 34 "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set clocking_problems [sta::redirect_string_end]
puts $clocking_problems
if {[regexp -all -line {^\s+\S} $clocking_problems] > 0} {
  utl::error FLW 35 "clocking problems, see above"
}

# An endpoint that only a set_max_delay bounds, as the asynchronous resets are, counts as constrained.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [sta::redirect_string_end]
set unconstrained {}
foreach {- name} [regexp -all -inline -line {^\s+(\S+)$} $endpoint_report] {
  set endpoint [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  if {[llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  utl::error FLW 36 "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

write_db $::env(OUTPUT_DB)

# REPORT
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $report_file w]
puts $report [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $report [format "instances %d" [llength [$block getInsts]]]

# Worst setup endpoints, each named with the units of its start and end: the first level of the
# instance path, the partition itself in the quad, or top for a flattened cell
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  set instance [string range $name 0 [string last / $name]-1]
  set path [split $instance /.]
  if {[llength $path] > 1} {
    return [lindex $path 0]
  }
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return $instance
  }
  return top
}

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
puts $report [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report "slack_ps startpoint_unit endpoint_unit endpoint"
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $report [format "%.1f %s %s %s" [get_property $path slack] [unit_of $start] [unit_of $end] [get_full_name $end]]
}
close $report
sta::redirect_file_append_begin $report_file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Congestion estimate
tee -quiet -variable route_messages [list global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file [file join $::env(REPORT_DIR) 3_place_congestion.rpt]]
set congestion [open $report_file a]
puts $congestion [string trim [lindex [regexp -inline {Final congestion report:.*?\n\n} $route_messages] 0]]
puts $congestion [lindex [regexp -inline -line {Total wirelength.*$} $route_messages] 0]
close $congestion
puts $route_messages
