set corners {slow SS fast FF}
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_report.tcl
load_stage 3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
set buffer $::env(CTS_BUFFER)
set_dont_use $::env(DONT_USE_CELLS)

# MACROS OFF THE CLOCK
# The tree builder would put the banks and the staging macros on a macro tree of their own,
# clocked apart from the spine's registers, so their clock pins stay off the net until the
# register tree is built.
set bank_pins {}
set stage_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  if {[$master getName] eq "attn_bank"} {
    lappend bank_pins [$inst getName]/clk
  } else {
    lappend stage_pins [$inst getName]/clk
  }
  [$inst findITerm clk] disconnect
}

# REGISTER TREE
# The platform estimates clock wires at 51 ohm/um. The tree is routed high, so M5 (19 ohm/um)
# is the better estimate.
# test_mode is lifted so that the tree builder times clk through the APB clock mux. Held at 0,
# it found no path to the APB registers (CTS-0179) and put 20 delay buffers ahead of the mux,
# which clocked them 280 ps after the other registers in shift and broke hold at the APB inputs.
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports test_mode]
clock_tree_synthesis -buf_list $buffer -root_buf $buffer -sink_clustering_enable -repair_clock_nets
save_stage 4_1_tree.odb

# TREE WALKS
proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc net_of_pin {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  return [$iterm getNet]
}

proc update_clock_timing {} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc latency {pin_name corner} {
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

proc register_mean {corner} {
  lassign [::clock_arrival::measure clk] name latencies means
  return [expr {[dict get $means $corner] * 1e12}]
}

proc pin_location {pin_name} {
  set box [[[ord::get_db_block] findITerm $pin_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Adds a buffer in front of the given pins, on their present net, and returns the buffer.
proc buffer_ahead {pins location name} {
  estimate_parasitics -placement
  set net [net_of_pin [lindex $pins 0]]
  insert_buffer -buffer_cell $::buffer -net [$net getName] -load_pins $pins -location $location \
    -buffer_name $name -net_name $name
  return [driver_of_net [net_of_pin [lindex $pins 0]]]
}

# BANK INSERTION DELAY
set bank_delay [dict create]
dict for {corner process} $corners {
  dict set bank_delay $corner [insertion_delay $::env(HARDENED_LIBS_$process)]
}
puts [format "bank insertion delay %.1f ps at SS, %.1f ps at FF" [dict get $bank_delay slow] [dict get $bank_delay fast]]

# BANK TRUNK
# The banks take the clock from the port through a trunk of their own down the spine to the
# middle of their four clock pins, and a buffer beside each pin. The banks are mirrored, so
# the four pins lie symmetric about that point and the branch adds no skew between them.
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
foreach pin $bank_pins {
  connect_pin [$port_net getName] $pin
}
set center_x 0.0
set center_y 0.0
foreach pin $bank_pins {
  lassign [pin_location $pin] x y
  set center_x [expr {$center_x + $x / [llength $bank_pins]}]
  set center_y [expr {$center_y + $y / [llength $bank_pins]}]
}
set start_x [expr {[$port_box xMin] / double($dbu)}]
set start_y [expr {[$core yMax] / double($dbu) - 2.0}]
if {[$port_box yMin] < [$core yMin]} { set start_y [expr {[$core yMin] / double($dbu) + 2.0}] }
set length [expr {abs($center_x - $start_x) + abs($center_y - $start_y)}]
set stages [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_SPACING))))}]

set trunk_buffers {}
set loads $bank_pins
for {set index $stages} {$index >= 0} {incr index -1} {
  set fraction [expr {double($index) / $stages}]
  set location [list [expr {$start_x + ($center_x - $start_x) * $fraction}] \
    [expr {$start_y + ($center_y - $start_y) * $fraction}]]
  set trunk_buffer [buffer_ahead $loads $location bank_clock_trunk$index]
  lappend trunk_buffers $trunk_buffer
  set loads [list [$trunk_buffer getName]/A]
}
set center_buffer [lindex $trunk_buffers 0]
puts [format "bank trunk of %d buffers over %.1f um" [llength $trunk_buffers] $length]

set bank_leaves {}
foreach pin $bank_pins {
  lassign [pin_location $pin] x y
  set x [expr {$x < $center_x ? $x + 2.0 : $x - 2.0}]
  lappend bank_leaves [buffer_ahead [list $pin] [list $x $y] [string map {/ _} $pin]_buffer]
}

# The placed bank's abstract gives its clk pin the load of every register clock pin (about
# 1 pF), so a leaf buffer that legalization moves a few um away from its pin is late by tens
# of ps. The leaf buffers are legalized now and fixed before the balance is measured.
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
foreach leaf $bank_leaves {
  $leaf setPlacementStatus FIRM
}

# BANK BALANCE
# The banks' registers should see the clock together with the spine's, so each bank pin gets
# it earlier than the spine's registers by the bank's insertion delay. A bank that is early
# against the others gets delay buffers ahead of its leaf buffer. Delay buffers then go in
# front of the trunk's center buffer when the banks are early. When they are late, the delay
# goes ahead of everything else on the port net, so that the register tree and the APB clock
# mux move together.
set step 18.0
set spine_delay_count 0
set bank_delay_count 0
for {set round 0} {$round < 6} {incr round} {
  update_clock_timing
  set mean [register_mean slow]
  set offsets {}
  foreach pin $bank_pins {
    dict set offsets $pin [expr {[latency $pin slow] + [dict get $bank_delay slow] - $mean}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $offsets]]
  set offset [expr {[tcl::mathop::+ {*}[dict values $offsets]] / [dict size $offsets]}]
  puts [format "round %d: registers %.1f ps, bank registers %+.1f to %+.1f ps against them" \
    $round $mean [tcl::mathfunc::min {*}[dict values $offsets]] $latest]

  # Only a whole step is trimmed. Run 31's banks were 9.4 ps apart, and a buffer rounded up
  # from half a step added 12 to 18 ps to the early ones in every round and never left the
  # trim, so the spine got none of the 300 ps that the banks were late.
  set trimmed 0
  dict for {pin bank_offset} $offsets {
    set count [expr {int(($latest - $bank_offset) / $step)}]
    if {$count == 0} { continue }
    set leaf [driver_of_net [net_of_pin $pin]]
    lassign [pin_location [$leaf getName]/A] x y
    for {set index 0} {$index < $count} {incr index} {
      incr bank_delay_count
      buffer_ahead [list [$leaf getName]/A] [list $x $y] bank_clock_delay$bank_delay_count
    }
    set trimmed 1
  }
  if {$trimmed} { continue }

  if {abs($offset) <= $step / 2} { break }
  if {[info exists last_offset]} {
    set step [expr {max(5.0, abs($last_offset - $offset) / $last_count)}]
  }
  set count [expr {max(1, round(abs($offset) / $step))}]
  if {$offset < 0} {
    lassign [pin_location [$center_buffer getName]/A] x y
    for {set index 0} {$index < $count} {incr index} {
      incr bank_delay_count
      buffer_ahead [list [$center_buffer getName]/A] [list $x $y] bank_clock_delay$bank_delay_count
    }
  } else {
    for {set index 0} {$index < $count} {incr index} {
      incr spine_delay_count
      set loads {}
      set trunk_input [[lindex $trunk_buffers end] getName]/A
      foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$name ne $trunk_input} { lappend loads $name }
      }
      set location [list $start_x [expr {$start_y - 1.0}]]
      buffer_ahead $loads $location spine_clock_delay$spine_delay_count
    }
  }
  set last_offset $offset
  set last_count $count
}
puts "bank trunk delay buffers $bank_delay_count, spine delay buffers $spine_delay_count"

# STAGING MACROS
# The staging macros lead their registers by 50 ps, as the macros in the banks do. A macro's
# clock pin (25 fF) would slow any tree net that it joined, so each gets a buffer of its own
# beside its pin, fed from the tree two levels above the registers nearest it. A macro that
# is still late is moved one level further up, and one that is early gets delay buffers.
set macro_lead 50.0
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { continue }
  set driver [driver_of_net $net]
  if {$driver ne "NULL"} { lappend leaf_buffers $driver }
}
set leaf_buffers [lsort -unique $leaf_buffers]

foreach pin $stage_pins {
  lassign [pin_location $pin] pin_x pin_y
  set nearest ""
  set best 1e12
  foreach leaf $leaf_buffers {
    lassign [pin_location [$leaf getName]/A] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set tap [net_of_pin [$nearest getName]/A]
  set upper [driver_of_net $tap]
  if {$upper ne "NULL" && [string match $buffer [[$upper getMaster] getName]]} {
    set tap [net_of_pin [$upper getName]/A]
  }
  connect_pin [$tap getName] $pin
  set macro_box [[$block findInst [file dirname $pin]] getBBox]
  set side [expr {$pin_x * $dbu > ([$macro_box xMin] + [$macro_box xMax]) / 2.0 ? 1.0 : -1.0}]
  set name [string map {/ _} [file dirname [file dirname $pin]]]_clock
  set macro_buffer [buffer_ahead [list $pin] [list [expr {$pin_x + 2.0 * $side}] $pin_y] $name]

  set delays 0
  for {set round 0} {$round < 4} {incr round} {
    update_clock_timing
    set offset [expr {[latency $pin slow] - [register_mean slow] + $macro_lead}]
    puts [format "%s round %d: %+.1f ps against the planned lead" $pin $round $offset]
    if {abs($offset) <= $step / 2} { break }
    set input [$macro_buffer getName]/A
    if {$offset > 0} {
      set upper [driver_of_net [net_of_pin $input]]
      if {$upper eq "NULL" || ![string match $buffer [[$upper getMaster] getName]]} { break }
      set higher [net_of_pin [$upper getName]/A]
      disconnect_pin [[net_of_pin $input] getName] $input
      connect_pin [$higher getName] $input
    } else {
      set count [expr {max(1, round(-$offset / $step))}]
      for {set index 0} {$index < $count} {incr index} {
        incr delays
        buffer_ahead [list $input] [list [expr {$pin_x + 3.0 * $side}] $pin_y] ${name}_delay$delays
      }
    }
  }
}

# CONSTRAINTS AGAINST THE BUILT TREE
# The port budgets count from the tree's mean arrival, so the constraints are read again.
set clock_tree_built 1
read_constraints
update_clock_timing
report_clock_arrivals $reports/cts_clock_before_repair.txt
report_block_clocks $reports/cts_bank_clock_before_repair.txt attn_bank $bank_delay
report_corner_slack $reports/cts_slack_before_repair.txt
puts [exec cat $reports/cts_bank_clock_before_repair.txt]
puts [exec cat $reports/cts_slack_before_repair.txt]

# REPAIR AT SS AND FF
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# The platform bars the delay cells (HB*xp67) with the other xp cells, but hold repair needs
# them: with buffers alone it takes far more cells for the same delay.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $delay_cells
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage 4_2_func.odb

# REPORTS
estimate_parasitics -placement
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} { incr hold_buffers }
}
puts "cells [llength [$block getInsts]] ([expr {[llength [$block getInsts]] - $cells_before}] added in repair), hold buffers $hold_buffers"
report_clock_arrivals $reports/cts_clock.txt
report_block_clocks $reports/cts_bank_clock.txt attn_bank $bank_delay
report_port_groups $reports/cts_port_skew.txt {
  fill {fill_valid fill_ready fill_data[*]}
  desc {desc_valid desc_ready desc_data[*]}
  result {res_valid res_ready res_last res_data[*]}
}
report_corner_slack $reports/cts_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/cts_hold_paths.txt
report_design_area
foreach file {cts_slack cts_clock cts_bank_clock cts_port_skew} {
  puts [exec cat $reports/$file.txt]
}
