set corners {slow SS fast FF}
set clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_report.tcl
load_stage 5_2_route.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_adjustments

# NET NAMES
# A net named like an instance makes the SPEF reader take the net's nodes for that
# instance's pins, and the net loses its parasitics.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# PARASITICS OF THE ROUTED DATABASE
# The resizer estimates the nets that it changes from placement; the rest keep the extracted
# parasitics. Left to estimate from the global routes, it stopped on a routed net whose guides
# no longer reach all its pins (RSZ-0074).
# The extraction runs in a session of its own, which keeps the router's patches here.
save_stage 5_2_named.odb
exec env EXTRACT_DB=5_2_named.odb EXTRACT_SPEF=5_2_route.spef openroad -no_splash -threads 1 -exit \
  $::env(PROJECT_ROOT)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
proc read_routed_parasitics {} {
  estimate_parasitics -placement
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $::env(BUILD_DIR)/5_2_route.spef
  }
}
read_routed_parasitics
report_corner_slack $reports/eco_before.txt
puts [exec cat $reports/eco_before.txt]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_before_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/eco_before_hold_paths.txt

# ECO_REPAIR = 0 keeps the routed database as it is, with the nets renamed.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  save_stage 5_3_eco.odb
  exit
}

# NET SNAPSHOT
# A net is rerouted only if one of its pins changed or moved, so the rest of the routing stays.
proc net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [lsort $terms]
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set before [$net getName] [net_signature $net]
}
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}

# REPAIR
# Only new and resized cells may move in legalization, so the routed neighbours keep their wires.
global_route -start_incremental
read_routed_parasitics
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 4
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $delay_cells

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} { continue }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "$changed nets changed in the repair"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
save_stage 5_3_eco.odb
