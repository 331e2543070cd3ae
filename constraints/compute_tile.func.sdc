# CORE CLOCK
create_clock -name core_clk -period 1017.2 [get_ports core_clk]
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

# FUNCTIONAL MODE
# The flow sets SCAN_EN_FREE so that scan_en stays live and shift paths get hold repair there
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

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
set core [at_mean_arrival core_clk]
set period [get_property [get_clocks core_clk] period]

# East and west link inputs
set side_inputs [get_ports {east_tx_credit east_rx_valid east_rx_tag east_rx_data east_peer_up
                            west_tx_credit west_rx_valid west_rx_tag west_rx_data west_peer_up}]
set_input_delay {*}$core -max [expr {0.55 * $period}] $side_inputs
set_input_delay {*}$core -min 0 $side_inputs

# North and south link inputs
# These come from the neighbor quad, whose clock may arrive 100 ps earlier or later. The quad's strip gets
# 12% of the period on top of the quad's 45% (41% on peer_up), and the words may change 40 ps before the
# clock edge, as the quad's own inputs may (plan, Port budgets; Integration notes, Abutment).
set neighbor_inputs [get_ports {north_tx_credit north_rx_valid north_rx_tag north_rx_data north_peer_up
                                south_tx_credit south_rx_valid south_rx_tag south_rx_data south_peer_up}]
set_input_delay {*}$core -max [expr {0.57 * $period}] $neighbor_inputs
set_input_delay {*}$core -min 0 $neighbor_inputs
set_input_delay {*}$core -min -40 [get_ports {north_rx_data south_rx_data}]

# East and west link outputs
set side_outputs [get_ports {east_* west_*} -filter "direction == output"]
set_output_delay {*}$core -max [expr {0.55 * $period}] $side_outputs
set_output_delay {*}$core -min 0 $side_outputs

# North and south link outputs
# The hop into the neighbor quad must hold both quads' sides and the skew between them, so these registered
# outputs give most of the period to the receiving side, and the quad's strip gets 10% of the period on top
# of the quad's 62% (plan, Port budgets). link_up takes 76%: one register drives it to all four edges, and
# 78% read -13.2 ps at the tile's global route. For hold, every output carries -60 ps, the words' whole
# share and most of the rest; the strip adds the last 40 ps on valid, tag, credit and link_up, since 108 ps
# at the fast corner costs about 250 ps at the slow one, the whole launch side that 72% leaves.
set neighbor_outputs [get_ports {north_tx_valid north_tx_tag north_tx_data north_rx_credit north_link_up
                                 south_tx_valid south_tx_tag south_tx_data south_rx_credit south_link_up}]
set_output_delay {*}$core -max [expr {0.72 * $period}] $neighbor_outputs
set_output_delay {*}$core -max [expr {0.76 * $period}] [get_ports {north_link_up south_link_up}]
set_output_delay {*}$core -min -60 $neighbor_outputs

# Memory port
set memory_inputs [get_ports {mem_req_credit mem_rsp_valid mem_rsp_data}]
set memory_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr mem_req_wdata}]
set_input_delay {*}$core -max [expr {0.75 * $period}] $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max [expr {0.75 * $period}] $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# Configuration port and reset
set config_inputs [get_ports {cfg_select cfg_write cfg_addr cfg_wdata core_rst_n}]
set_input_delay {*}$core -max [expr {0.75 * $period}] $config_inputs
set_input_delay {*}$core -min 0 $config_inputs
set_output_delay {*}$core -max [expr {0.75 * $period}] [get_ports cfg_rdata]
set_output_delay {*}$core -min 0 [get_ports cfg_rdata]

# Scan
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
