# The session that the bank's views and their hold offsets are written from: one corner
# (VIEW_CORNER), the bank's constraints, and the routed bank with its extracted parasitics
# (VIEW_STAGE=final, the default) or the global routes (VIEW_STAGE=grt).
set corner $::env(VIEW_CORNER)
set corners [list $corner $corner]
set clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# write_timing_model counts the clock port's driving cell into every arc, which would make
# the top read hold from the bank about 25 ps too kindly. The constraints are therefore read
# with set_driving_cell kept off the clock port.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} { lappend kept $port }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

# VIEW_STAGE=grt reads the global routes instead of the extraction, so that the top's tree can
# start while the bank is in detailed routing.
set stage final
if {[info exists ::env(VIEW_STAGE)]} { set stage $::env(VIEW_STAGE) }
if {$stage eq "final"} {
  load_stage 6_final.odb
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
} elseif {$stage eq "grt"} {
  load_stage 5_1_grt.odb
  set_propagated_clock [all_clocks]

  # The database keeps the route guides but not the routes that the estimates need, so the
  # bank is routed again. Overflow is allowed here, since the view is an estimate.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_adjustments
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
} else {
  error "VIEW_STAGE must be final or grt"
}
