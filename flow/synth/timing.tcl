foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

puts "reading constraints $::env(SDC)"
read_sdc $::env(SDC)
puts "read constraints"

# CONSTRAINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set problems [sta::redirect_string_end]

# PATHS
sta::redirect_file_begin $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $problems

# SUMMARY
puts "wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts "tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts "unconstrained [regexp -all -line {^\s+\S} $problems]"
sta::redirect_file_end
