source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 3_place.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set mode $::env(SIGNOFF_MODE)

# MACRO CLOCK LEAD
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { lappend macro_clocks [$inst getName]/clk }
}
set_clock_latency -50 [get_pins $macro_clocks]

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/place_${mode}_paths.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end -digits 1 > $reports/place_${mode}_endpoints.txt
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [open $reports/place_${mode}_slack.txt w]
puts $summary [format "%-6s setup worst %8.1f ps  total %10.1f ps" $mode $worst $total]
close $summary
puts [format "%-6s setup worst %8.1f ps  total %10.1f ps" $mode $worst $total]
