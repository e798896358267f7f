set corners {slow SS fast FF}
set clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 5_1_grt.odb
set reports $::env(BUILD_DIR)/reports
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT)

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
save_stage 6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
set physical {}
foreach master [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] {
  lappend physical $master
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v
