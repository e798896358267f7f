source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_floorplan.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
# Timing-driven placement pulls registers toward their critical ports and macros; a level may
# turn it off with PLACE_TIMING_DRIVEN = 0.
set routability {}
set timing_driven {}
if {![info exists ::env(PLACE_TIMING_DRIVEN)] || $::env(PLACE_TIMING_DRIVEN)} {
  set timing_driven -timing_driven
}
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY)} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set routability -routability_driven
}
global_placement {*}$timing_driven {*}$routability -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# PORT REGISTERS
# The drain's output registers lie between the accumulators at the outer end and the part_ pins
# on the spine-facing edge. Placed by wire length they spread over the whole width, and the
# output budget was missed by 144 ps at global route. Each is moved beside its pin with the
# inverter that turns its QN into the port's value, and legalization finds them room there. A
# fence in global placement made the placer diverge (GPL-0305, GPL-0307).
if {[info exists ::env(PORT_PINS)] && $::env(PORT_PINS) ne ""} {
  set edge [[$block getCoreArea] xMax]
  set step [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach port [$block getBTerms] {
    if {![string match $::env(PORT_PINS) [$port getName]]} { continue }
    set pin_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]
    set net [$port getNet]
    set x [expr {$edge - $step}]
    # Walk back through port buffers and the inverter to the register.
    for {set level 0} {$level < 4} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { break }
      $driver setLocation $x $pin_y
      incr moved
      set master [$driver getMaster]
      if {[$master isSequential]} { break }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
      }
      if {[llength $inputs] != 1} { break }
      set net [lindex $inputs 0]
      set x [expr {$x - $step}]
    }
  }
  if {$moved == 0} { error "PORT_PINS $::env(PORT_PINS) matches no driven port" }
  puts "$moved port cells moved beside their pins"
}
save_stage 3_1_global.odb

# SCAN CHAINS
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
save_stage 3_2_scan.odb

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
optimize_mirroring
global_connect
save_stage 3_place.odb

# TIMING
# Clocks are still ideal. The macros take the clock 50 ps ahead of their registers, as the
# tree is planned, so their pins get that latency here and nowhere in the constraints.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_clocks [$inst getName]/clk }
}
set_clock_latency -50 [get_pins $macro_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
utl::redirectFileBegin $reports/place_summary.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
utl::redirectFileEnd

# CHECKS
# Each of these stops the flow: CI runs it to global placement and relies on the exit code.
set failures {}

if {[llength $::sdc_unmatched] > 0} {
  lappend failures "constraints that match nothing:\n  [join $::sdc_unmatched "\n  "]"
}

set unconstrained [sta::with_output_to_variable unconstrained_text {
  check_setup -unconstrained_endpoints -no_clock
}]
if {[regexp {\S} $unconstrained_text]} {
  lappend failures "timing setup:\n$unconstrained_text"
}

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

set die [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend failures "macro $name is rotated ([$inst getOrient])" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  foreach other $macro_boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macro_boxes [list $name $box]
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    lappend failures "power grid $supply: $message"
  }
}

if {[llength $failures] > 0} {
  puts "PLACE CHECKS FAILED"
  foreach failure $failures { puts "  $failure" }
  exit 1
}
puts "place checks passed"
