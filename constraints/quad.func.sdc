# CORE CLOCK
create_clock -name core_clk -period 1017.2 [get_ports core_clk]

# CONFIGURATION CLOCK
set divider_gate [get_cells -filter "ref_name =~ ICG*" u_divider*]
# The divider's gate passes every second core_clk pulse, so cfg_clk rises on core_clk edges 1 and 5 and falls on edge 2
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# FUNCTIONAL MODE
# The flow sets SCAN_EN_FREE so that scan_en stays live and shift paths get hold repair there
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# SCAN PORTS
# With scan_en held 0 no scan flop selects its scan input, so the chains carry no functional data. The
# partitions' views keep their scan arcs for the shift mode, which would time the scan ports at core_clk
# here; the shift mode times them against scan_clk.
if {[info exists ::env(SCAN_EN_FREE)]} {
  # The flow drops only the setup checks, since the shift paths need their hold repair
  set_false_path -setup -from [get_ports scan_in]
  # Setup only, as above
  set_false_path -setup -to [get_ports scan_out]
} else {
  # No functional data enters the chains while scan_en is held 0
  set_false_path -from [get_ports scan_in]
  # No functional data leaves the chains while scan_en is held 0
  set_false_path -to [get_ports scan_out]
}

# ELECTRICAL
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set neighbor_outputs [get_ports {north_tx_valid north_tx_tag north_tx_data north_rx_credit north_link_up
                                 south_tx_valid south_tx_tag south_tx_data south_rx_credit south_link_up}]
set_load 4 $neighbor_outputs
set_load 10 [get_ports {east_tx_valid east_tx_tag east_tx_data east_rx_credit east_link_up}]
set_load 10 [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata m_axis_tlast}]
set_load 10 [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp s_axil_arready s_axil_rvalid s_axil_rdata s_axil_rresp}]
set_load 10 [get_ports {cfg_phase scan_out}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set core_period [get_property [get_clocks core_clk] period]
set config [at_mean_arrival cfg_clk]
set config_period [expr {2 * $core_period}]

# North and south links to the neighbor quads
# Each output and the input that it drives in the abutting quad share one period less the skew between the
# two quads' clocks (100 ps) and one setup uncertainty, and their minimum delays cover that skew less one
# hold uncertainty (Integration notes, Abutment).
set neighbor_data_inputs [get_ports {north_rx_data south_rx_data}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $neighbor_data_inputs
set_input_delay {*}$core -min -40 $neighbor_data_inputs
set neighbor_data_outputs [get_ports {north_tx_data south_tx_data}]
set_output_delay {*}$core -max [expr {0.62 * $core_period}] $neighbor_data_outputs
set_output_delay {*}$core -min -60 $neighbor_data_outputs

# Valid, tag, credit and link-up reach registers close to the receiving tile's pins as well as deep ones,
# so their sending side takes the hold share. The receiving side of valid, tag and credit keeps hold
# buffers in front of the tile's pins that the sending side does not need, so it gets 2% more of the hop.
set neighbor_control_inputs [get_ports {north_rx_valid north_rx_tag north_tx_credit
                                        south_rx_valid south_rx_tag south_tx_credit}]
set_input_delay {*}$core -max [expr {0.43 * $core_period}] $neighbor_control_inputs
set_input_delay {*}$core -min 0 $neighbor_control_inputs
set neighbor_control_outputs [get_ports {north_tx_valid north_tx_tag north_rx_credit
                                         south_tx_valid south_tx_tag south_rx_credit}]
set_output_delay {*}$core -max [expr {0.64 * $core_period}] $neighbor_control_outputs
set_output_delay {*}$core -min -100 $neighbor_control_outputs
set_input_delay {*}$core -max [expr {0.41 * $core_period}] [get_ports {north_peer_up south_peer_up}]
set_input_delay {*}$core -min 0 [get_ports {north_peer_up south_peer_up}]
set_output_delay {*}$core -max [expr {0.66 * $core_period}] [get_ports {north_link_up south_link_up}]
set_output_delay {*}$core -min -100 [get_ports {north_link_up south_link_up}]

# East link of tile 3
set east_inputs [get_ports {east_tx_credit east_rx_valid east_rx_tag east_rx_data east_peer_up}]
set east_outputs [get_ports {east_tx_valid east_tx_tag east_tx_data east_rx_credit east_link_up}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# Stream in and out
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata m_axis_tlast}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr s_axil_wvalid s_axil_wdata s_axil_wstrb s_axil_bready
                           s_axil_arvalid s_axil_araddr s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp s_axil_arready s_axil_rvalid
                            s_axil_rdata s_axil_rresp}]
set_input_delay {*}$config -max [expr {0.55 * $config_period}] $axi_inputs
set_input_delay {*}$config -min 0 $axi_inputs
set_output_delay {*}$config -max [expr {0.55 * $config_period}] $axi_outputs
set_output_delay {*}$config -min 0 $axi_outputs

# Phase output and scan
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {cfg_phase scan_out}]
set_output_delay {*}$core -min 0 [get_ports {cfg_phase scan_out}]

# RESETS
# core_rst_n and cfg_rst_n are asynchronous and reach only their synchronizers' first stages, so they get a bound and no budget
set_max_delay 1017.2 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The synchronizers take a reset edge at any time, so these pins have no hold check
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
