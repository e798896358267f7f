set corners {slow SS fast FF}
set clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 5_1_grt.odb
set reports $::env(BUILD_DIR)/reports
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_adjustments

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so there is nothing
# to repair. The check still runs after detailed routing.

# DETAILED ROUTE
set end_iteration 64
if {[info exists ::env(DROUTE_END_ITERATION)]} {
  set end_iteration $::env(DROUTE_END_ITERATION)
}
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(BUILD_DIR)/maze.log \
  -droute_end_iter $end_iteration -verbose 1
save_stage 5_2_route.odb
check_antennas -report_file $reports/antennas.txt
