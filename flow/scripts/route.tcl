set corners {slow SS fast FF}
set clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_report.tcl
load_stage 4_cts.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT)
pin_access
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  save_stage 5_1_grt_failed.odb
  error "global route: $message"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# The platform bars the delay cells (HB*xp67) with the other xp cells, but hold repair needs
# them: with buffers alone it takes far more cells for the same delay.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $delay_cells
global_route -start_incremental
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
save_stage 5_1_grt.odb

estimate_parasitics -global_routing
report_corner_slack $reports/grt_slack.txt
puts [exec cat $reports/grt_slack.txt]

# Detailed routing takes most of the run, so it starts only when global-route timing is
# within reach of sign-off.
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$setup_slack < -$::env(ROUTE_SLACK_LIMIT) || $hold_slack < -$::env(ROUTE_SLACK_LIMIT)} {
  error [format "slack at global route too far off: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so there is nothing
# to repair. The check still runs after detailed routing.

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(BUILD_DIR)/maze.log -verbose 1
save_stage 5_2_route.odb
check_antennas -report_file $reports/antennas.txt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the router's patches.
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
