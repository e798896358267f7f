set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# FREE SCAN PORTS
# A chain takes a scan_in bit that drives nothing and a scan_out bit that synthesis tied
# off, either straight from a tie cell or through the buffer it puts on such ports.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_tied {net} {
  if {$net eq "NULL"} { return 1 }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return 1 }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $master]} { return 1 }
  if {[string match BUF* $master]} { return [is_tied [[[$driver getInst] findITerm A] getNet]] }
  return 0
}

proc free_scan_ports {} {
  set inputs {}
  set outputs {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[string match {scan_in*} $name] && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend inputs $name
    }
    if {[string match {scan_out*} $name] && [is_tied $net]} {
      lappend outputs $name
    }
  }
  set by_bit {apply {{a b} {
    regexp {\[(\d+)\]} $a -> bit_a
    regexp {\[(\d+)\]} $b -> bit_b
    expr {$bit_a - $bit_b}
  }}}
  return [list [lsort -command $by_bit $inputs] [lsort -command $by_bit $outputs]]
}
lassign [free_scan_ports] scan_inputs scan_outputs
if {[llength $scan_inputs] < $chain_count || [llength $scan_outputs] < $chain_count} {
  error "need $chain_count free scan ports, found [llength $scan_inputs] inputs and [llength $scan_outputs] outputs"
}

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} { error "only $flop_count scan flops" }

# Bands of equal count across the pin edge, each walked away from the scan ports along
# one half and back along the other, so every chain starts and ends at the pin edge.
set edge $::env(SCAN_PORT_EDGE)
set band_index [expr {$edge in {east west} ? 2 : 1}]
set walk_index [expr {$edge in {east west} ? 1 : 2}]
set from_pins [expr {$edge in {east north} ? "-decreasing" : "-increasing"}]
set to_pins [expr {$from_pins eq "-decreasing" ? "-increasing" : "-decreasing"}]
set flops [lsort -integer -index $band_index $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index $walk_index $from_pins [lrange $band $half end]]
  set inward [lsort -integer -index $walk_index $to_pins [lrange $band 0 [expr {$half - 1}]]]
  lappend chains [concat $outward $inward]
}

# CHAIN ENDS
# A chain must not end on a synchronizer's first stage, so such a flop trades places with
# the nearest earlier flop that is not one.
proc ends_badly {entry} {
  if {$::env(SCAN_NO_END) eq ""} { return 0 }
  foreach pattern $::env(SCAN_NO_END) {
    if {[string match $pattern [[lindex $entry 0] getName]]} { return 1 }
  }
  return 0
}
set fixed {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  if {[ends_badly [lindex $chain $end]]} {
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      if {![ends_badly [lindex $chain $index]]} { break }
    }
    if {$index < 0} { error "every flop of a chain is a synchronizer first stage" }
    set swap [lindex $chain $index]
    lset chain $index [lindex $chain $end]
    lset chain $end $swap
  }
  lappend fixed $chain
}
set chains $fixed

# STITCHING
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Tie cells and their buffers that no longer drive anything are removed.
proc remove_unloaded_tie {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} { return }
  set inst [$driver getInst]
  set input_net "NULL"
  if {[string match BUF* [[$inst getMaster] getName]]} { set input_net [[$inst findITerm A] getNet] }
  odb::dbInst_destroy $inst
  if {$input_net ne "NULL"} { remove_unloaded_tie $input_net }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_term [$block findBTerm [lindex $scan_inputs $chain]]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
    $in_term connect $previous
  }
  foreach entry $members {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out leaves its tie-off net for a buffer from the chain's last flop.
  set out_term [$block findBTerm [lindex $scan_outputs $chain]]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    remove_unloaded_tie $tie_net
  }
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $out_term connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set pin_box [$out_term getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  set first_inst [lindex [lindex $members 0] 0]
  set last_inst [lindex [lindex $members end] 0]
  puts $report [format "chain %d %s %s length %d first %s last %s" $chain \
    [lindex $scan_inputs $chain] [lindex $scan_outputs $chain] [llength $members] \
    [$first_inst getName] [$last_inst getName]]
}
close $report
global_connect
puts "stitched $flop_count scan flops into $chain_count chains"
