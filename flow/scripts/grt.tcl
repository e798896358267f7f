set corners {slow SS fast FF}
set clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_report.tcl

# Each case analysis of the constraints is noted, so that it can be lifted for the repair of
# the test nets below.
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  lappend ::held_by_case [list $value $objects]
  sdc_set_case_analysis $value $objects
}
set held_by_case {}
load_stage 4_cts.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# TEST NETS
# scan_en and test_mode are held in every mode, so the timer finds them constant and the
# resizer leaves them alone: scan_en reached all 4,826 scan flops of the bank
# from one buffer, at 45 ns slew against the library's 320 ps. With the case analysis lifted,
# the resizer builds their buffer trees; the constants then hold again.
proc repair_design_with_test_nets {args} {
  foreach held $::held_by_case {
    unset_case_analysis [lindex $held 1]
  }
  repair_design {*}$args
  foreach held $::held_by_case {
    sdc_set_case_analysis {*}$held
  }
}
estimate_parasitics -placement
repair_design_with_test_nets
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# The tree was built against M5 wire estimates, so its nets route on M4 and M5 only. On M2 and
# M3 the global router's detours moved the clock arrivals by up to 100 ps and broke hold on the
# scan paths between neighbouring flops.
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_adjustments
pin_access
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 50}]
if {[catch {global_route -congestion_iterations $iterations -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  save_stage 5_1_grt_failed.odb
  error "global route: $message"
}

# REPAIR ON GLOBAL ROUTES
# Each repair is followed by legalization and an incremental route of the nets that moved.
# The platform bars the delay cells (HB*xp67) with the other xp cells, but hold repair needs
# them: with buffers alone it takes far more cells for the same delay.
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]

# The routed and extracted nets came out slower than their global routes, with 766 pins over
# the slew limit at sign-off, so the design rules are repaired with a margin. The test nets are
# repaired here too, because the resizer leaves nets that case analysis holds alone.
estimate_parasitics -global_routing
repair_design_with_test_nets -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Legalizing the hold buffers of the first round cost the lanes 120 ps of setup, so by default
# a third round repairs what the second one moved. Each round routes the whole design again:
# after the bank's first round the incremental router ran for 78 minutes on the nets that the
# legalizer had moved without finishing, where a new global route of the bank takes about ten.
set rounds [expr {[info exists ::env(GRT_REPAIR_ROUNDS)] ? $::env(GRT_REPAIR_ROUNDS) : 3}]
if {$::env(HOLD_PARASITICS) ni {global_routing placement}} {
  error "HOLD_PARASITICS must be global_routing or placement"
}
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  if {$::env(HOLD_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use $delay_cells
  detailed_placement
  if {[catch {global_route -congestion_iterations $iterations \
        -congestion_report_file $reports/congestion_repair_$round.rpt -verbose} message]} {
    save_stage 5_1_grt_failed.odb
    error "global route after repair round $round: $message"
  }
  estimate_parasitics -global_routing
  report_corner_slack $reports/grt_slack_$round.txt
  puts "repair round $round"
  puts [exec cat $reports/grt_slack_$round.txt]
}

# FINAL HOLD REPAIR
# A new global route also routes the clock nets again: at the top the third round's route gave
# a staging macro's clock buffer net a detour, and hold at FF fell to -46.2 ps on its inputs.
# A last hold repair on the final routes therefore follows, with an incremental route that
# leaves the clock nets as they are.
estimate_parasitics -global_routing
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_final_hold.rpt
save_stage 5_1_grt.odb

estimate_parasitics -global_routing
report_corner_slack $reports/grt_slack.txt
puts [exec cat $reports/grt_slack.txt]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/grt_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/grt_hold_paths.txt

# Detailed routing takes most of the run, so it starts only when global-route timing is
# within reach of sign-off.
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$setup_slack < -$::env(ROUTE_SLACK_LIMIT) || $hold_slack < -$::env(ROUTE_SLACK_LIMIT)} {
  error [format "slack at global route too far off: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}
