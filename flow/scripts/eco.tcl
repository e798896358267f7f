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
# The L, R and SL versions of a cell have the same pins and routing obstructions, so a change of
# threshold voltage alone leaves the cell in place and its nets with their wires.
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
}

proc net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [footprint $inst] {*}[$inst getLocation]]
  }
  return [lsort $terms]
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set before [$net getName] [net_signature $net]
}
set old_footprints {}
set old_places {}
foreach inst [$block getInsts] {
  dict set old_footprints [$inst getName] [footprint $inst]
  dict set old_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# CLOCK SINKS
# A few registers hang at the end of a long leaf wire: u_bist/mismatch[124] sits 105 um from its
# leaf buffer, and u_bist/mismatch[125] 23 um but behind 150 um of M2 and M3 around a macro, at
# 144 and 244 ps of clock slew at TT. A register whose slew is over the limit at the slow corner
# moves to the nearest leaf buffer of its own tree. Both leaf nets lose their wires, and the
# extraction is repeated without them, so that they are estimated from placement until they are
# routed again.
set clock_slew_limit 60
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree]} {
    dict lappend leaves $tree [list $net {*}[[[$net getFirstOutput] getInst] getLocation]]
  }
}

set moved 0
foreach pin [get_pins -of_objects [all_registers] -filter is_clock] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} { continue }
  set old_leaf [$iterm getNet]
  if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$old_leaf getName] -> tree]} { continue }
  lassign [[$iterm getInst] getLocation] x y
  set nearest {}
  foreach leaf [dict get $leaves $tree] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$net ne $old_leaf && ($nearest eq "" || $distance < $shortest)} {
      set nearest $net
      set shortest $distance
    }
  }
  foreach net [list $old_leaf $nearest] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  $iterm disconnect
  $iterm connect $nearest
  incr moved
  puts [format "%s: %.0f ps, moved from %s to %s" [get_full_name $pin] $slew [$old_leaf getName] [$nearest getName]]
}
if {$moved > 0} {
  save_stage 5_2_named.odb
  exec env EXTRACT_DB=5_2_named.odb EXTRACT_SPEF=5_2_route.spef openroad -no_splash -threads 1 -exit \
    $::env(PROJECT_ROOT)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
  read_routed_parasitics
}

# SLEW AND CAPACITANCE ON THE EXTRACTED ROUTES
# repair_design judges each net by its placement estimate, which a routed detour leaves far short.
# On run 25's routed bank, latent_wdata[168] had 161 um of wire between pins 70 um apart, and
# net5685 and u_fill/net5400 200 and 214 um for 106 and 122 um, mostly on M2 and M3 (5.3 to
# 6.2 kohm, 30 to 40 fF). Their loads saw 323 to 331 ps of slew against estimates of 99 to
# 122 ps, and INVx1 and INVx2 drivers of such wires reached 407 ps. Every net within the margin
# of a limit on the extracted parasitics is therefore mended first: a driver whose own output is
# slow is sized up, and a net whose wire gives most of the slew gets a buffer halfway between its
# driver and its loads.
set limit_margin 0.1
set limited_nets {}
foreach corner [dict keys $corners] {
  set file $reports/eco_extracted_limits_$corner.txt
  report_check_types -max_slew -max_capacitance -max_count 1000 -scenes $corner > $file
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> check]} { continue }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s} $line -> name limit value slack]} { continue }
    if {$slack > $limit_margin * $limit} { continue }
    set net [get_nets -of_objects [get_pins $name]]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} { continue }
    dict lappend limited_nets [get_full_name $net] [list $check $limit $value]
  }
  close $handle
}

proc drive_resistance {cell} {
  return [get_property [lindex [get_lib_pins -of_objects $cell -filter "direction == output"] 0] drive_resistance]
}

set resizes {}
set splits {}
set split_max_loads 4
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name [dict keys $limited_nets] {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || [llength $loads] == 0} { continue }
  set slew_limit Inf
  set cap_ratio 0
  foreach entry [dict get $limited_nets $name] {
    lassign $entry check limit value
    if {$check eq "slew"} {
      set slew_limit [expr {min($slew_limit, $limit)}]
    } else {
      set cap_ratio [expr {max($cap_ratio, $value / $limit)}]
    }
  }
  set load_slew 0
  foreach load $loads {
    set load_slew [expr {max($load_slew, [get_property $load slew_max])}]
  }
  set driver_slew [get_property $driver slew_max]
  set wire_slew [expr {sqrt(max(0.0, $load_slew * $load_slew - $driver_slew * $driver_slew))}]
  set inst [get_cells -of_objects $driver]
  set cell [get_lib_cells -of_objects $inst]
  puts [format "%s: %s (%s) %.0f ps, loads %.0f ps, %.0f%% of its capacitance limit" $name \
    [get_full_name $driver] [get_name $cell] $driver_slew $load_slew [expr {100 * $cap_ratio}]]

  # Weak driver
  set strength 1
  if {$slew_limit ne "Inf" && $driver_slew > 0.25 * $slew_limit} {
    set strength [expr {$driver_slew / (0.25 * $slew_limit)}]
  }
  if {$cap_ratio > 1 - $limit_margin} {
    set strength [expr {max($strength, $cap_ratio / (1 - $limit_margin))}]
  }
  if {$strength > 1} {
    set target [expr {[drive_resistance $cell] / $strength}]
    regexp {^(.*)/(.*?)x[0-9p]+f?(_ASAP7_75t_.*)$} [get_full_name $cell] -> library base vt
    set best $cell
    foreach candidate [get_lib_cells $library/${base}x*$vt] {
      if {[get_property $candidate dont_use] || ![sta::equiv_cells $cell $candidate]} { continue }
      set resistance [drive_resistance $candidate]
      set best_resistance [drive_resistance $best]
      if {($resistance <= $target && ($best_resistance > $target || $resistance > $best_resistance))
          || ($best_resistance > $target && $resistance < $best_resistance)} {
        set best $candidate
      }
    }
    if {[get_name $best] ne [get_name $cell]} {
      dict set resizes [get_full_name $inst] $best
    }
  }

  # Long wire
  # Only a wire to a few loads is split. A BUFx4f at the loads' centroid carries the whole
  # fanout, and on the top's u_stage0/_0471_ it left 109 of its 121 loads over the limit, up to
  # 393 ps (run 28).
  if {$slew_limit ne "Inf" && $wire_slew > 0.5 * $slew_limit && [llength $loads] <= $split_max_loads} {
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    set load_x 0
    set load_y 0
    foreach load $loads {
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] pin_x pin_y
      set load_x [expr {$load_x + $pin_x / double([llength $loads])}]
      set load_y [expr {$load_y + $pin_y / double([llength $loads])}]
    }
    dict set splits $name [list [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]]
  }
}

# replace_cell leaves the resizer's parasitics out of date, and its next command stopped on that
# (EST-0104), so the parasitics are read again. A resized driver's net loses its wires below,
# and its old detour made the hold repair see 12 ps more slack than the new route left, so it is
# estimated from placement like the other changed nets.
foreach name [dict keys $resizes] {
  set cell [dict get $resizes $name]
  puts "$name: [get_name [get_lib_cells -of_objects [get_cells $name]]] -> [get_name $cell]"
  replace_cell [get_cells $name] $cell
}
if {[dict size $resizes] > 0} {
  read_routed_parasitics
  foreach name [dict keys $resizes] {
    foreach net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]] {
      est::estimate_parasitic_net $net
    }
  }
}

# insert_buffer crashed without -buffer_name and -net_name. It gives the buffer and its net the
# same number, so the two names must differ: Verilog keeps nets and instances in one name space,
# and the netlist's readers refused a net named like a cell.
foreach name [dict keys $splits] {
  puts "$name: buffer at [dict get $splits $name]"
  insert_buffer -net [get_nets $name] -buffer_cell BUFx4f_ASAP7_75t_R -location [dict get $splits $name] \
    -buffer_name eco_split -net_name eco_split_net
}
puts "[dict size $limited_nets] nets within [expr {round(100 * $limit_margin)}]% of a limit on the extracted\
  routes: [dict size $resizes] drivers sized up, [dict size $splits] nets split"

# REPAIR
# The repair runs with no incremental global route open. With one open, repair_timing -setup
# stopped with GRT-0703 when it removed a buffer between two routed nets: the router joins the
# global routes of both nets at the buffer's pins, and a net with wires has none. The session
# would also take the wires off every net that a rejected move had touched.
# repair_timing takes a routed block's parasitics from the global router, which holds no routes
# in this session: the resizer crashed in makeBufferedNetGroute, and stopped with RSZ-0074 after
# an incremental global route. The routed state is hidden from it for the repair, so it estimates
# the nets that it changes from placement, as repair_design does.
# The margins cover the step from those estimates to the extracted routes.
rename design_is_routed routed_design_check
proc design_is_routed {args} { return 0 }
repair_design -slew_margin 10 -cap_margin 10
# ECO_SETUP_REPAIR = 0 (the top) leaves setup as routed. The top's own extraction reads about
# 9 ps less setup than the sign-off's (run 25: -4.4 ps here, +4.9 ps in sign-off), so a repair to
# 20 ps of margin took the result port's paths on, and in both of run 27's trials the rerouted
# u_result nets came back slower: -14.4 and -18.7 ps after the final extraction.
if {$::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin 20
}
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
# ECO_HOLD_REPAIR = endpoint leaves hold to the mending below. On run 25's top the resizer's hold
# repair tried each of 264 endpoints under its margin, backed every buffer out by its own count,
# and still left 257 HB4xp67 cells in the netlist, which took 520 more nets into the route.
if {$::env(ECO_HOLD_REPAIR) eq "resizer"} {
  repair_timing -hold -hold_margin 12
} elseif {$::env(ECO_HOLD_REPAIR) ne "endpoint"} {
  error "ECO_HOLD_REPAIR must be resizer or endpoint"
}

# HOLD AT THE ENDPOINT
# repair_timing -hold backs a buffer out when the driver's slew rises or the design's worst
# setup slack, anywhere, falls below zero. On a routed net the buffer's nets are estimated from
# placement while the rest keep their extracted parasitics, so the first test trips easily: on
# run 25's top it inserted nothing, and res_ready to u_result/read_pointer[5] stayed at -7.2 ps at
# FF with 65.8 ps of setup at SS. What the repair leaves under ECO_HOLD_TARGET is mended at the
# endpoint: a delay cell in front of the data pin, grown one size at a time until hold reaches
# the target, as long as the pin's setup at SS keeps ECO_SETUP_FLOOR. A cell that takes setup
# under the floor is taken out again, and the endpoint is left as the repair left it.
set hold_target 5.0
set setup_floor 20.0
set hold_cells [lmap name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {lindex [get_lib_cells ${name}_ASAP7_75t_R] 0}]
proc take_out_hold_cell {name pin} {
  set in_net [get_nets -of_objects [get_pins $name/A]]
  set out_net [get_nets -of_objects [get_pins $name/Y]]
  disconnect_pin $out_net $pin
  delete_instance $name
  delete_net $out_net
  connect_pin $in_net $pin
}
set endpoint_cells 0
set mended {}
for {set pass 0} {$pass < 3} {incr pass} {
  # The path ends dangle once a cell goes in, so only the endpoints' names are kept.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} { lappend endpoints [get_full_name $pin] }
  }
  set progress 0
  foreach pin_name $endpoints {
    set pin [get_pins $pin_name]
    if {[dict exists $mended $pin_name] || [get_property $pin slack_min] >= $hold_target} { continue }
    dict set mended $pin_name 1
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set dbu [$block getDefUnits]
    set cell [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
      -buffer_name eco_hold_[incr endpoint_cells] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set name [get_full_name $cell]
    set size 0
    while {[get_property $pin slack_max] >= $setup_floor && [get_property $pin slack_min] < $hold_target
           && $size < [llength $hold_cells] - 1} {
      replace_cell [get_cells $name] [lindex $hold_cells [incr size]]
    }
    if {[get_property $pin slack_max] < $setup_floor} {
      if {$size == 0} {
        take_out_hold_cell $name $pin
        puts [format "endpoint hold: %s left at %.1f ps, no delay cell fits its setup" $pin_name \
          [get_property $pin slack_min]]
        continue
      }
      replace_cell [get_cells $name] [lindex $hold_cells [incr size -1]]
    }
    incr progress
    puts [format "endpoint hold: %s %s, hold %.1f ps, setup %.1f ps" $pin_name \
      [get_name [lindex $hold_cells $size]] [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  if {!$progress} { break }
}
set_dont_use $delay_cells

# NETS KEPT BY THE ROUTE
# The route sessions free the held nets beside a remaining marker, and the router routes a
# freed net again without regard to timing. On run 25's top a 48-pin net of u_result so freed
# came back with 194 ps of slew where it had 135, and the output res_data[87] fell from +12.1 to
# -14.4 ps at SS. The nets of every path within ECO_KEEP_SLACK of a setup miss at SS are
# therefore listed for eco_route.tcl, which frees them only when a marker names them.
set kept {}
if {$::env(ECO_KEEP_SLACK) > 0} {
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ECO_KEEP_SLACK) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ne "NULL"} { dict set kept [$net getName] 1 }
    }
  }
}
set handle [open $reports/eco_kept_nets.txt w]
puts -nonewline $handle [join [dict keys $kept] "\n"]
close $handle
puts "[dict size $kept] nets on paths within $::env(ECO_KEEP_SLACK) ps of a setup miss kept by the route"
rename design_is_routed {}
rename routed_design_check design_is_routed
report_corner_slack $reports/eco_repaired.txt
puts [exec cat $reports/eco_repaired.txt]
report_check_types -max_slew -max_capacitance -violators -scenes slow > $reports/eco_repaired_drv.txt

# LEGALIZATION
# Only new and resized cells may move, so the routed neighbours keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_footprints $name]
      && [dict get $old_footprints $name] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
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
puts "$changed nets changed, [expr {[llength [$block getInsts]] - [dict size $old_footprints]}] cells added"

# WIRES OVER CHANGED CELLS
# A net that only passes over a new, resized or moved cell keeps its wires above, and no route
# session checks them against the new cell's M1 and M2. Such wires are taken off when they come
# within cell_clearance (um) of a shape of the cell on their layer. Run 30 left latent_wdata[271]
# shorted to an ECO-sized SDFHx4 in u_fill, and only the sign-off's routing and LVS checks saw it.
source $::env(PROJECT_ROOT)/flow/scripts/cell_shapes.tcl

set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_places $name] || [dict get $old_footprints $name] ne [footprint $inst]
      || [dict get $old_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $inst
  }
}
set cell_clearance 0.04
set clearance [expr {round($cell_clearance * [$block getDefUnits])}]
set over [nets_over_cells $block $changed_cells $clearance]
dict for {name cell} $over {
  puts "wire of $name within $cell_clearance um of $cell"
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts "[llength $changed_cells] cells new, resized or moved; [dict size $over] more nets lose their wires over them"

# The global router routes only the nets without wires, takes the wires of the others as
# blockages and keeps their guides. Those wires already take their tracks, so its reserve for
# detailed routing would count them twice: with the reserve, an incremental route of 2,217 nets
# took 17 minutes of rip-up and reroute, and without it 40 seconds with no overflow.
set_global_routing_layer_adjustment $layers 0
global_route -verbose -congestion_report_file $reports/congestion_eco.rpt

# DETAILED ROUTE
# The detailed router keeps the design that it first read for the rest of a session, and it must
# read this one with the routed nets held, so it runs in sessions of their own, which the next
# stage (eco_route.tcl) starts once this one has ended. Pin access for the new and resized cells
# is found here first, with every net still regular.
pin_access
save_stage 5_3_eco_grt.odb
