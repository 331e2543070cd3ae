read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report.tcl]
set design $::env(DESIGN)
set db [ord::get_db]
set block [ord::get_db_block]
set report_file [file join $::env(REPORT_DIR) 5_3_repair.rpt]

# PARASITICS
# The repair works on the routed wires' parasitics, extracted in a session of their own: extraction in
# this session left its data on the wires, and the detailed router then reported some 375,000 violations
# in its first pass.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}

# CONSTRAINTS
# scan_en stays live where the flow repairs the shift paths' hold in the functional mode
if {$::env(HOLD_SCAN_PATHS)} {
  set ::env(SCAN_EN_FREE) 1
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set report [open $report_file w]
puts $report "before repair"
close $report
report_slack $report_file

# REPAIR
# Cells on the paths that miss setup move from RVT to the LVT cell of the same footprint, which changes
# no wire, so the routed database stays routed. A repair that added and moved cells needed the detailed
# router again, whose route kept 224 violations in the memory tile and had not converged in the compute
# tile after 40 minutes (route 3).
source [file join [file dirname [info script]] lvt_swap.tcl]
set swapped [swap_for_setup]
utl::info FLW 76 "$swapped cells to LVT"

# Drivers of nets over the slew limit at the slow corner take their LVT cell as well. The memory tile's
# last misses (274 ps against 250, route 3) were RVT inverters of size 1 driving the repair's buffers.
set slew_swapped 0
for {set pass 1} {$pass <= 5} {incr pass} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set slew_report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $master_name]} {
      continue
    }
    set faster [$db findMaster [string range $master_name 0 end-1]L]
    if {$faster ne "NULL" && [$inst swapMaster $faster]} {
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  incr slew_swapped $changed
}
utl::info FLW 77 "$slew_swapped slew drivers to LVT"
write_db $::env(OUTPUT_DB)

# REPORT
set_case_analysis 0 [get_ports scan_en]
set report [open $report_file a]
puts $report "after repair, with scan_en held low"
close $report
report_slack $report_file
