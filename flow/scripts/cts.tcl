read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report.tcl]
set design $::env(DESIGN)
set block [ord::get_db_block]
set report_file [file join $::env(REPORT_DIR) 4_cts.rpt]

# CONSTRAINTS
# scan_en stays live where the flow repairs the shift paths' hold in the functional mode
if {$::env(HOLD_SCAN_PATHS)} {
  set ::env(SCAN_EN_FREE) 1
}
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# The platform's clock wire estimate is an average of 51 ohm/um. The tree is routed on M4 and M5, and
# M5's 19 ohm/um gives the tree builder insertion delays near the routed ones.
set_wire_rc -clock -layer M5

# SINKS HELD OUT
# The tree builder gives macros a tree of their own, balanced apart from the flops, which clocked the
# SRAMs well before the registers that face them. It turns a partition's insertion delay into a wire
# length by dividing it by the wire's resistance and capacitance per micron, which gives square microns:
# the quad's partitions then got 42 delay buffers and were clocked 740 ps after the top's registers.
# SRAM and partition clock pins therefore leave the net now. The quad's partitions get taps of their own
# before the tree is built, and a partition's SRAMs get leaves of their own after it.
set sram_pins {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [$pin getNet]]
  } else {
    set pin [$inst findITerm core_clk]
    lappend partitions $inst
  }
  $pin disconnect
}
utl::info FLW 50 "[llength $sram_pins] SRAM and [llength $partitions] partition clock pins held out of the tree"

# CLOCK TREE
# The buffers come from the slow corner's library, which is the one that the database's cells link to.
# Dummy loads are left out, because the tree builder takes them from the fast corner's library and then
# finds no master for them (CTS-0118).
# The quad's trunk and taps come first, and the tree builder grows trees below its taps alone.
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] quad_clock.tcl]
set tree_options {}
if {[llength $partitions] > 0} {
  set_propagated_clock [all_clocks]
  set tree_options [list -clk_nets [lmap net [quad_trunk $block $partitions] {$net getName}]]
}

repair_clock_inverters
clock_tree_synthesis \
  {*}$tree_options \
  -library $::env(CTS_LIBRARY) \
  -dont_use_dummy_load \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -repair_clock_nets

# FENCED LEAVES
# Tree buffers join no fence, so legalization moved the leaves of the quad's configuration stages out of
# their fences into the south strip, about 45 um from their registers, which gave 102 ps of clock slew
# at the typical corner (quad route 3). A tree buffer whose sinks all lie in one fence joins its group
# and goes to its sinks' centre.
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sinks [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set groups [lsort -unique [lmap sink $sinks {$sink getGroup}]]
  if {[llength $sinks] == 0 || [llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
    continue
  }
  set group [lindex $groups 0]
  $group addInst $inst
  set x [expr {round([tcl::mathfunc::min {*}[lmap sink $sinks {lindex [$sink getLocation] 0}]] / 2.0 \
    + [tcl::mathfunc::max {*}[lmap sink $sinks {lindex [$sink getLocation] 0}]] / 2.0)}]
  set y [expr {round([tcl::mathfunc::min {*}[lmap sink $sinks {lindex [$sink getLocation] 1}]] / 2.0 \
    + [tcl::mathfunc::max {*}[lmap sink $sinks {lindex [$sink getLocation] 1}]] / 2.0)}]
  $inst setLocation $x $y
  utl::info FLW 113 "[$inst getName] joins the fence [$group getName]"
}

# ARRIVALS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[llength $partitions] > 0} {
  quad_balance $block $partitions
}

# SRAM LEAVES
# An SRAM on a register leaf slowed that leaf's slew to 143 ps at the typical corner (route 2), so each
# SRAM clock pin, which the tree left out, gets a leaf of its own: a buffer beside it on the tree net of
# its domain whose arrival brings it nearest to the registers' mean.
set registers [register_clock_pins $block]
set register_arrival [mean_arrival $registers]
utl::info FLW 52 [format "registers' mean arrival %.1f ps" $register_arrival]
if {[llength $sram_pins] > 0} {
  set ::tree_nets [tree_nets $block]
  set delay [leaf_delay $block]
}
foreach entry $sram_pins {
  lassign $entry pin root
  set leaf [own_leaf $block [list $pin] [domain_root $root] $register_arrival $delay]
  if {$leaf eq ""} {
    utl::error FLW 51 "no tree net for [[$pin getInst] getName]"
  }
}

# Port registers as the port budgets see them: at the end of a path from an input, or at the start of
# one to an output. scan_en is live here and reaches every register, so it is left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set endpoints {}
if {[llength $inputs] > 0} {
  lappend endpoints {*}[get_fanout -from $inputs -endpoints_only -flat]
}
if {[llength [all_outputs]] > 0} {
  lappend endpoints {*}[get_fanin -to [all_outputs] -startpoints_only -flat]
}
set port_registers [dict create]
foreach pin $endpoints {
  if {![sta::Pin_is_top_level_port $pin]} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] [$inst findITerm CLK]
    }
  }
}

# PORT REGISTERS
# Port registers outside the band around the registers' mean move to a leaf of their domain near them
# whose registers lie nearer to the mean. Moving whole gated branches, by delay buffers in front of
# their gates or by moving a gate's clock to another tree net, was tried too: after legalization it left
# the port registers further from the mean than before (up to 86 ps in the compute tile), so gated
# branches keep the tree builder's balance.
set rehung 0
set leaf_list [leaf_nets $block]
dict for {name pin} $port_registers {
  if {[$pin getNet] ne "NULL" && abs([iterm_arrival $pin] - $register_arrival) > $::env(PORT_REGISTER_BAND)} {
    incr rehung [rehang $pin $leaf_list $register_arrival]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
set arrivals [lmap pin [dict values $port_registers] {expr {[$pin getNet] eq "NULL" ? [continue] : [iterm_arrival $pin]}}]
utl::info FLW 54 [format "%d port registers moved; port registers %+.1f to %+.1f ps from the mean of %.1f ps" \
  $rehung [expr {[tcl::mathfunc::min {*}$arrivals] - $register_arrival}] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - $register_arrival}] $register_arrival]

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again with the clocks propagated.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
set wire_options [expr {[info exists ::env(MAX_WIRE_LENGTH)] ? [list -max_wire_length $::env(MAX_WIRE_LENGTH)] : {}}]
repair_design -slew_margin $slew_margin {*}$wire_options
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# The quad's hold repair stopped at the stock limit of buffers, a fifth of its instances (RSZ-0060, quad
# route 3), since most of its cells are the port registers whose inputs need the buffers.
if {$::env(REPAIR_HOLD)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
}
detailed_placement
check_placement -verbose
write_db $::env(OUTPUT_DB)

# REPORT
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set report [open $report_file w]
puts $report "instances [llength [$block getInsts]]"
close $report
report_slack $report_file
sta::redirect_file_append_begin $report_file
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_min_period
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
