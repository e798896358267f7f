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
