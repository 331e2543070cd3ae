# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they take 10% where the cells take 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# SHIFT MODE
# Every flop shifts in this mode
set_case_analysis 1 [get_ports scan_en]

# ELECTRICAL
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]
# Views for the quad are written without the driver, because write_timing_model adds its delay to every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set period [get_property [get_clocks scan_clk] period]

# Scan chains and every other port
set_input_delay {*}$scan -max [expr {0.50 * $period}] [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan -max [expr {0.50 * $period}] [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
