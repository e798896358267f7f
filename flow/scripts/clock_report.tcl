proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# PORT REGISTERS
# Each signal port meets one register, perhaps through repair buffers. scan_en and
# test_mode reach every flop and clock gate, so they have no register of their own.
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {[is_buffer $inst]} {
      lappend found {*}[registers_behind [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc register_ahead {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_register $inst]} { return [$inst getName] }
    if {[is_buffer $inst]} { return [register_ahead [[$inst findITerm A] getNet]] }
  }
  return ""
}

proc port_registers {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$bterm getName] in {clk scan_en test_mode}} { continue }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend registers {*}[registers_behind $net]
    } else {
      lappend registers [register_ahead $net]
    }
  }
  return [lsort -unique [lsearch -all -inline -not $registers ""]]
}

# CLOCK ARRIVALS
# Latencies are midway between early and late, as the port budgets count them, and are
# given in ps for each corner.
proc report_clock_arrivals {file} {
  lassign [::clock_arrival::measure clk] name latencies means
  set ports [port_registers]
  set report [open $file w]
  puts $report [format "%-8s %9s %9s %9s %9s %9s" corner mean min max port_skew registers]
  dict for {corner mean} $means {
    set all {}
    set port_offsets {}
    dict for {pin corners} $latencies {
      set latency [dict get $corners $corner]
      lappend all $latency
      if {[get_full_name [get_cells -of_objects $pin]] in $ports} {
        lappend port_offsets [expr {abs($latency - $mean)}]
      }
    }
    puts $report [format "%-8s %9.1f %9.1f %9.1f %9.1f %9d" $corner [expr {$mean * 1e12}] \
      [expr {[tcl::mathfunc::min {*}$all] * 1e12}] [expr {[tcl::mathfunc::max {*}$all] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$port_offsets] * 1e12}] [llength $all]]
  }
  puts $report "port registers [llength $ports]"
  puts $report ""
  puts $report [format "%-22s %-8s %9s %11s" macro corner latency "vs mean"]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [get_pins [$inst getName]/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner latency} [dict get $arrivals clk] {
      puts $report [format "%-22s %-8s %9.1f %11.1f" [$inst getName] $corner [expr {$latency * 1e12}] \
        [expr {($latency - [dict get $means $corner]) * 1e12}]]
    }
  }
  close $report
}

proc report_corner_slack {file} {
  set report [open $file w]
  foreach corner [dict keys $::corners] {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts $report [format "%-6s %-5s worst %8.1f ps  total %10.1f ps" $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $report
}

# PORT GROUPS
# The registers on the paths of each group of ports, through any logic, against the registers'
# mean at every corner. groups holds a label and a list of port patterns for each group.
proc report_port_groups {file groups} {
  lassign [::clock_arrival::measure clk] name latencies means
  set pin_of {}
  dict for {pin corners} $latencies {
    dict set pin_of [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set report [open $file w]
  puts $report [format "%-10s %-8s %9s %11s %11s" group corner registers "min vs mean" "max vs mean"]
  foreach {label patterns} $groups {
    set registers {}
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
      } else {
        set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
      }
      foreach cell $cells { lappend registers [get_full_name $cell] }
    }
    set pins {}
    foreach register [lsort -unique $registers] {
      if {[dict exists $pin_of $register]} { lappend pins [dict get $pin_of $register] }
    }
    if {[llength $pins] == 0} { error "no clocked register found behind the $label ports" }
    dict for {corner mean} $means {
      set offsets {}
      foreach pin $pins {
        lappend offsets [expr {([dict get $latencies $pin $corner] - $mean) * 1e12}]
      }
      puts $report [format "%-10s %-8s %9d %11.1f %11.1f" $label $corner [llength $pins] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
  close $report
}

# BLOCK INSERTION DELAY
# A routed block's view gives the latency from its clock pin to its registers as a min and a
# max clock tree path, and the mean of their rise values is returned in ps. A placed abstract
# has neither, since its arcs assume an ideal clock, and gives 0.
proc insertion_delay {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} { set scale 1000.0 }
  set pattern {timing_type\s*:\s*TYPE\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"}
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {[regexp [string map [list TYPE $type] $pattern] $text -> value]} {
      lappend values [expr {$value * $scale}]
    }
  }
  set found [regexp -all {clock_tree_path} $text]
  if {$found == 0} { return 0.0 }
  if {[llength $values] != 2} { error "$lib_file: clock tree paths not read ($found found, [llength $values] read)" }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# BLOCK CLOCKS
# Each hardened block's clock pin and its registers, which see the pin's arrival plus the
# insertion delay of the view, against the top's register mean. delays gives that insertion
# delay in ps for each corner.
proc report_block_clocks {file master delays} {
  lassign [::clock_arrival::measure clk] name latencies means
  set report [open $file w]
  puts $report [format "%-12s %-8s %9s %9s %11s %11s" instance corner pin insertion registers "vs mean"]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    set pin [get_pins [$inst getName]/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner mean} $means {
      set latency [expr {[dict get $arrivals clk $corner] * 1e12}]
      set delay [dict get $delays $corner]
      puts $report [format "%-12s %-8s %9.1f %9.1f %11.1f %11.1f" [$inst getName] $corner $latency $delay \
        [expr {$latency + $delay}] [expr {$latency + $delay - $mean * 1e12}]]
    }
  }
  close $report
}
