set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "attn_bank"}]
set build [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/$level/3_place.odb"}]
set failures {}
set passes {}

proc fail {message} { lappend ::failures $message }
proc pass {message} { lappend ::passes $message }

# FLOW SETTINGS
set settings {}
set config [open flow/$level/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
proc setting {name} {
  if {![dict exists $::settings $name]} { fail "flow/$::level/config.mk sets no $name"; return 0 }
  return [dict get $::settings $name]
}

read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
proc um {value} { return [expr {$value / $::dbu}] }

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] == 0} { fail "no macros in $database" }

foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} { fail "[$inst getName] is placed [$inst getOrient]" }
}

# The side of a placed macro that carries its signal pins.
proc pin_side {inst} {
  set master [$inst getMaster]
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set box [$mterm getBBox]
    if {[$box xMin] == 0} { incr west } elseif {[$box xMax] == [$master getWidth]} { incr east }
  }
  if {$west > 0 && $east > 0 || $west + $east == 0} { return none }
  set side [expr {$west > 0 ? "west" : "east"}]
  if {[$inst getOrient] in {MY R180}} { set side [expr {$side eq "west" ? "east" : "west"}] }
  return $side
}

# Free width in front of a macro's pin edge, up to the next macro or the core's edge.
proc channel_in_front {inst side} {
  set core [$::block getCoreArea]
  set box [$inst getBBox]
  set free [expr {$side eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  foreach other $::macros {
    if {$other eq $inst} { continue }
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} { continue }
    if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
    }
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
    }
  }
  return [um $free]
}

proc gap {first second} {
  set a [[[ord::get_db_block] findInst $first] getBBox]
  set b [[[ord::get_db_block] findInst $second] getBBox]
  set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax], 0)}]
  set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax], 0)}]
  return [um [expr {max($dx, $dy)}]]
}

proc area_of {inst} {
  set box [$inst getBBox]
  return [expr {[um [$box getDX]] * [um [$box getDY]]}]
}

# BANK
if {$level eq "attn_bank"} {
  set channel_limit 14.0

  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [area_of $inst]}]
    } elseif {[$inst isPlaced]} {
      set cell_area [expr {$cell_area + [area_of $inst]}]
    }
  }
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  set utilization [expr {100.0 * ($macro_area + $cell_area) / $die_area}]
  set target [setting TARGET_UTILIZATION]
  set reserve [setting TREE_RESERVE]
  set message [format "utilization %.1f%% of %.0f um2 (%.0f x %.0f um), planned %s%% with %s points for the tree and hold repair" \
    $utilization $die_area [um [$die dx]] [um [$die dy]] $target $reserve]
  if {$utilization > $target + 0.5 || $utilization < $target - $reserve - 0.5} { fail $message } else { pass $message }

  foreach inst $macros {
    set side [pin_side $inst]
    set free [channel_in_front $inst $side]
    set message [format "%s pins face %s across %.2f um" [$inst getName] $side $free]
    if {$free < $channel_limit} { fail $message } else { pass $message }
  }

  set opening [gap u_acc0/u_macro u_acc1/u_macro]
  set message [format "query channel opens between the accumulators across %.2f um" $opening]
  if {$opening < $channel_limit} { fail $message } else { pass $message }

  set band [setting PIN_BAND]
  set east_macro 0
  foreach inst $macros { set east_macro [expr {max($east_macro, [[$inst getBBox] xMax])}] }
  set free [um [expr {[$die xMax] - $east_macro}]]
  set message [format "spine-facing band free of macros over %.2f um" $free]
  if {$free < $band} { fail $message } else { pass $message }

  set off_edge 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] != [$die xMax]} { incr off_edge; fail "pin [$bterm getName] is off the spine-facing edge" }
      }
    }
  }
  if {$off_edge == 0} { pass "every signal pin is on the spine-facing edge" }

  set top_layer [setting MAX_ROUTING_LAYER]
  if {$top_layer ne "M5"} { fail "routing ends at $top_layer, not M5" } else { pass "routing M2 to M5" }
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
    }
    set layers [lsort -unique $layers]
    if {$layers ne "M5"} { fail "$supply pins on {$layers}, not M5" } else { pass "$supply pins on M5" }
  }
}

# TOP
if {$level eq "bukhara_attn"} {
  set orientations {u_bank_nw R0 u_bank_sw MX u_bank_ne MY u_bank_se R180}
  dict for {name orientation} $orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "$name is missing"; continue }
    if {[$inst getOrient] ne $orientation} { fail "$name is [$inst getOrient], not $orientation" } else { pass "$name $orientation" }
  }
  foreach {north south} {u_bank_nw u_bank_sw u_bank_ne u_bank_se} {
    set width [gap $north $south]
    set message [format "channel between %s and %s %.2f um" $north $south $width]
    if {$width > 12.0} { fail $message } else { pass $message }
  }
  set top_layer [setting MAX_ROUTING_LAYER]
  if {$top_layer ne "M7"} { fail "routing ends at $top_layer, not M7" } else { pass "routing M2 to M7" }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set edge [expr {[string match res_* $name] ? "south" : "north"}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
        if {!$on_edge} { fail "pin $name is off the $edge edge" }
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN, and through any buffers
# that repair put on its links, to a scan_out port.
proc next_scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[next_scan_inputs $out] }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set seen {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} { continue }
  set net [$bterm getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next_flops [next_scan_inputs $net]
    if {[llength $next_flops] == 0} { break }
    if {[llength $next_flops] > 1} { fail "chain from [$bterm getName] forks after $length flops"; break }
    set inst [lindex $next_flops 0]
    if {[dict exists $seen [$inst getName]]} { fail "[$inst getName] is in two chains"; break }
    dict set seen [$inst getName] 1
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$length > 0} {
    lappend lengths $length
    foreach pattern [expr {[dict exists $settings SCAN_NO_END] ? [dict get $settings SCAN_NO_END] : ""}] {
      if {[string match $pattern [$last getName]]} { fail "chain from [$bterm getName] ends on [$last getName]" }
    }
  }
}
if {[llength $lengths] == 0} {
  pass "no scan chains stitched yet ($scan_flops scan flops)"
} else {
  set wanted [setting SCAN_CHAINS]
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  set message [format "%d chains, lengths %s, mean %.1f" [llength $lengths] [lsort -integer $lengths] $mean]
  if {[llength $lengths] != $wanted} { fail "$message, $wanted wanted" } else { pass $message }
  foreach length $lengths {
    if {abs($length - $mean) > 0.1 * $mean} { fail "chain of $length flops is over 10% from the mean $mean" }
  }
  if {[dict size $seen] != $scan_flops} { fail "[expr {$scan_flops - [dict size $seen]}] scan flops are in no chain" }
}

# VERDICT
foreach message $passes { puts "pass: $message" }
foreach message $failures { puts "FAIL: $message" }
if {[llength $failures] > 0} {
  puts "floorplan check of $level FAILED"
  exit 1
}
puts "floorplan check of $level passed"
