set corners {slow SS fast FF}
set clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_report.tcl
load_stage 5_3_eco.odb
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FINAL DATABASE
save_stage 6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
set physical {}
foreach master [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] {
  lappend physical $master
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v

# PARASITICS AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}
report_corner_slack $reports/final_slack.txt
report_clock_arrivals $reports/final_clock.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/final_hold_paths.txt
report_design_area
puts [exec cat $reports/final_slack.txt]
puts [exec cat $reports/final_clock.txt]
