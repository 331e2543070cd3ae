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

# SHIFT MODE
# Every flop shifts in this mode, and scan_en holds the divider's gate open
set_case_analysis 1 [get_ports scan_en]

# ELECTRICAL
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set period [get_property [get_clocks scan_clk] period]
set inputs [get_ports -filter "name != core_rst_n && name != cfg_rst_n" [all_inputs -no_clocks]]

# Scan chains and every other port
set_input_delay {*}$scan -max [expr {0.50 * $period}] $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max [expr {0.50 * $period}] [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# RESETS
# core_rst_n and cfg_rst_n are asynchronous and reach only their synchronizers' first stages, so they get a bound and no budget
set_max_delay 1017.2 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The synchronizers take a reset edge at any time, so these pins have no hold check
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
