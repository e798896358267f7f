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
# The netlist keeps the banks and staging macros and leaves out the fill and tap cells.
save_stage 6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
set physical {}
foreach master [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] {
  lappend physical $master
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v

# M8 AND M9
# The platform gives M8 and M9 no resistance, which stops any power grid analysis (PSM-0021)
# now that the mesh reaches them. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PARASITICS AND TIMING
# Every corner reads the SPEF, because a single read leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}
report_corner_slack $reports/final_slack.txt
report_clock_arrivals $reports/final_clock.txt

set bank_delay [dict create]
dict for {corner process} $corners {
  dict set bank_delay $corner [insertion_delay $::env(HARDENED_LIBS_$process)]
}
report_block_clocks $reports/final_bank_clock.txt attn_bank $bank_delay
report_port_groups $reports/final_port_skew.txt {
  fill {fill_valid fill_ready fill_data[*]}
  desc {desc_valid desc_ready desc_data[*]}
  result {res_valid res_ready res_last res_data[*]}
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/final_hold_paths.txt
report_design_area
foreach file {final_slack final_clock final_bank_clock final_port_skew} {
  puts [exec cat $reports/$file.txt]
}
