read_db $::env(INPUT_DB)

if {[info exists ::env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }

  # The view leaves out the input driver, which write_timing_model would add to every arc.
  set ::env(TIMING_VIEW) 1
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name $::env(DESIGN)_slow -cell_name $::env(DESIGN) $::env(OUTPUT_LIB)
}
