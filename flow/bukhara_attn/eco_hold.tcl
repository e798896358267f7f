set corners {slow SS fast FF}
set clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_report.tcl
source $::env(PROJECT_ROOT)/flow/scripts/cell_shapes.tcl
if {!$::env(ECO_REPAIR)} { exit }
# The top's hold ECO after the ECO stage, in two passes that are stages of their own:
# eco_bank_hold.tcl (SIGNOFF_MODE=func) mends the endpoints that a bank output drives, to a
# target raised by the bank's hold offsets (HARDENED_HOLD_OFFSETS_SS and _FF), and eco_shift.tcl
# (SIGNOFF_MODE=shift) the hold checks that shift alone has.
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} { error "the hold ECO runs with SIGNOFF_MODE=func or shift" }
read_db $build/5_3_eco_grt.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# PARASITICS
# Nets that kept their wires take the routed extraction, and nets that the ECO stage changed are
# estimated from placement, as in that stage.
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $::env(BUILD_DIR)/5_2_route.spef
  }
  set unrouted {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      dict set unrouted [string map {"\\" ""} [$net getName]] 1
    }
  }
  foreach net [get_nets *] {
    if {[dict exists $unrouted [string map {"\\" ""} [get_full_name $net]]]} {
      est::estimate_parasitic_net $net
    }
  }
}

# The constraints take each port budget from the register nearest the mean clock arrival, which
# they find as they are read, so the parasitics come first, as in the sign-off. Read before them
# on run 31's top, they counted the APB inputs from another register, and apb_paddr[4] to
# u_apb/apb_prdata[4] read +5.1 ps of hold at SS, where the sign-off read -4.3 ps.
source $::platform/setRC.tcl
read_parasitics
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
read_parasitics
foreach name [array names ::clock_arrival::chosen] {
  puts "port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}
report_corner_slack $reports/eco_${mode}_before.txt
puts [exec cat $reports/eco_${mode}_before.txt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/eco_${mode}_before_paths.txt

set hold_target 5.0
set hold_cells [lmap name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {lindex [get_lib_cells ${name}_ASAP7_75t_R] 0}]
set endpoints {}

if {$mode eq "func"} {
  # BANK OUTPUTS
  # The bank's views time hold from each output by the maximum analysis, later than the bank's
  # own minimum analysis: run 32's flat timing missed hold at SS by 1.7 ps on three paths from
  # u_bank_se's drain outputs to u_merge's term registers, which the top's sign-off on the views
  # read at +22.8 ps. The bank's hold offsets (hold_offsets.tcl) give that difference for each
  # output and corner. A path through a bank output counts here with its slack less the
  # output's offset, at the scene of that corner, and each endpoint is brought to the target
  # on that count. Every other path counts with its own slack, which the ECO stage has brought
  # to the target already.
  set scene_corner {slow SS fast FF}
  set offsets {}
  set largest {}
  dict for {scene corner} $scene_corner {
    set file $::env(HARDENED_HOLD_OFFSETS_$corner)
    if {![file readable $file]} { error "no hold offsets of the bank at $corner ($file)" }
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    dict set largest $scene 0
    foreach line $lines {
      if {$line eq "" || [string index $line 0] eq "#"} { continue }
      if {![regexp {^(\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> port rise fall offset]} {
        error "unread line in $file: $line"
      }
      dict set offsets $scene $port $offset
      dict set largest $scene [expr {max([dict get $largest $scene], $offset)}]
    }
    if {[dict size [dict get $offsets $scene]] == 0} { error "$file holds no offset" }
    puts [format "%d bank outputs with hold offsets at %s, largest %.1f ps" \
      [dict size [dict get $offsets $scene]] $corner [dict get $largest $scene]]
  }
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "attn_bank"} { dict set banks [$inst getName] 1 }
  }
  if {[dict size $banks] == 0} { error "no instance of attn_bank in the top" }

  # The worst hold slack of the endpoint at each scene, a path through a bank output less that
  # output's offset. The paths to one endpoint are searched up to path_count deep.
  set path_count 16
  proc bank_hold_slack {pin} {
    set worst Inf
    dict for {scene outputs} $::offsets {
      foreach path [find_timing_paths -path_delay min -scenes $scene -to $pin \
                      -group_path_count $::path_count -endpoint_path_count $::path_count] {
        set slack [get_property $path slack]
        foreach point [get_property $path points] {
          set name [get_full_name [get_property $point pin]]
          if {[regexp {^([^/]+)/(.+)$} $name -> inst port] && [dict exists $::banks $inst]
              && [dict exists $outputs $port]} {
            set slack [expr {$slack - [dict get $outputs $port]}]
            break
          }
        }
        set worst [expr {min($worst, $slack)}]
      }
    }
    return $worst
  }
  proc hold_slack {pin} { return [bank_hold_slack $pin] }

  # An endpoint can fall under the target only if its worst path is within the largest offset of
  # it. Setup at SS must keep setup_floor, as in the ECO stage.
  set setup_floor 20.0
  set candidates {}
  dict for {scene largest_offset} $largest {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$hold_target + $largest_offset}] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} { dict set candidates [get_full_name $pin] 1 }
    }
  }
  set handle [open $reports/eco_func_bank_hold.txt w]
  puts $handle "# endpoint, hold slack counted with the bank's hold offsets (ps), before the ECO"
  foreach pin_name [dict keys $candidates] {
    set slack [bank_hold_slack [get_pins $pin_name]]
    if {$slack < $hold_target} {
      lappend endpoints $pin_name
      puts $handle [format "%s %.1f" $pin_name $slack]
    }
  }
  close $handle
  puts "[dict size $candidates] endpoints within the largest offset of the target, [llength $endpoints] under it\
    with the bank's hold offsets"
} else {
  # APB DOMAIN REGISTERS
  # In shift u_apb_clk_mux hands clk to the APB domain, whose registers then sit later on the tree
  # than at the placement estimate that shift_hold.tcl repaired: run 31's sign-off found
  # apb_paddr[4] to u_apb/apb_prdata[4] at -4.3 ps of hold at SS. Registers are found by tracing
  # the mux's output through the tree's buffers and clock gates.
  proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
  }
  set apb_registers {}
  set mux_output [[[$block findInst u_apb_clk_mux/u_mux] findITerm Y] getNet]
  set nets [list $mux_output]
  set seen [dict create [$mux_output getName] 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set apb_registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets $next
        }
      }
    }
  }
  puts "[dict size $apb_registers] registers behind the APB clock mux"
  if {[dict size $apb_registers] == 0} { error "no register found behind u_apb_clk_mux" }

  # Only the hold checks that shift alone has are mended here: the SI pins, whose chains carry
  # nothing in func and mbist, and the data pins of the APB domain's registers, which run on
  # apb_clk at 10 ns there. The ECO stage has already brought every other endpoint to its target
  # with the functional constraints, whose clocks in shift are the same. The APB registers' setup
  # at 10 ns leaves far more than any delay cell takes, so a setup under setup_floor stops the stage.
  proc hold_slack {pin} { return [get_property $pin slack_min] }
  set setup_floor 1000.0
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} { continue }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [get_full_name $pin]
    if {[regexp {/SI$} $name] || [dict exists $apb_registers [$inst getName]]} {
      lappend endpoints $name
    } else {
      puts [format "shift hold: %s at %.1f ps is left to the functional repair" $name [get_property $pin slack_min]]
    }
  }
}

# HOLD AT THE ENDPOINT
# A delay cell goes in front of the pin and grows one size at a time until hold reaches the
# target at both corners, as long as setup at SS keeps setup_floor. In func, a cell that takes
# setup under the floor is taken back one size, or out, and the endpoint is listed as left.
proc take_out_hold_cell {name pin} {
  set in_net [get_nets -of_objects [get_pins $name/A]]
  set out_net [get_nets -of_objects [get_pins $name/Y]]
  disconnect_pin $out_net $pin
  delete_instance $name
  delete_net $out_net
  connect_pin $in_net $pin
}
set new_cells {}
set left {}
set count 0
foreach pin_name $endpoints {
  set pin [get_pins $pin_name]
  set before [hold_slack $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set dbu [$block getDefUnits]
  set cell [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin -buffer_name eco_${mode}_hold_[incr count] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set name [get_full_name $cell]
  set size 0
  while {[get_property $pin slack_max] >= $setup_floor && [hold_slack $pin] < $hold_target
         && $size < [llength $hold_cells] - 1} {
    replace_cell [get_cells $name] [lindex $hold_cells [incr size]]
  }
  if {[get_property $pin slack_max] < $setup_floor} {
    if {$mode eq "shift"} {
      error [format "shift hold: %s has %.1f ps of setup with %s in front" $pin_name [get_property $pin slack_max] \
        [get_name [lindex $hold_cells $size]]]
    }
    if {$size == 0} {
      take_out_hold_cell $name $pin
      lappend left $pin_name
      puts [format "%s hold: %s left at %.1f ps, no delay cell fits its setup" $mode $pin_name $before]
      continue
    }
    replace_cell [get_cells $name] [lindex $hold_cells [incr size -1]]
  }
  if {[hold_slack $pin] < $hold_target} { lappend left $pin_name }
  lappend new_cells [sta::sta_to_db_inst [get_cells $name]]
  puts [format "%s hold: %s %s, hold %.1f to %.1f ps, setup %.1f ps" $mode $pin_name [get_name [lindex $hold_cells $size]] \
    $before [hold_slack $pin] [get_property $pin slack_max]]
}
report_corner_slack $reports/eco_${mode}_repaired.txt
puts [exec cat $reports/eco_${mode}_repaired.txt]
puts "$mode hold: [llength $new_cells] delay cells, [llength $left] endpoints left under $hold_target ps"
if {[llength $new_cells] == 0} { exit }

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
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
# The nets of each mended pin are new or changed, and lose their wires along with the nets that
# pass over a new cell, as in the ECO stage.
set cell_clearance 0.04
set over [nets_over_cells $block $new_cells [expr {round($cell_clearance * [$block getDefUnits])}]]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set over [$net getName] [$inst getName] }
  }
}
dict for {name cell} $over {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    puts "wire of $name taken off at $cell"
    odb::dbWire_destroy $wire
  }
}
puts "[llength $new_cells] delay cells, [dict size $over] nets to route"
set_global_routing_layer_adjustment $layers 0
global_route -verbose -congestion_report_file $reports/congestion_eco_${mode}.rpt
pin_access
save_stage 5_3_eco_grt.odb
