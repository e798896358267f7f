set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORT_DIR)
set banks {u_bank_nw u_bank_ne u_bank_sw u_bank_se}
file mkdir $reports

proc stop {message} {
  puts "FAIL: $::mode $::corner: $message"
  exit 1
}

proc quiet_output {script} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  if {$failed} { stop "$message\n$text" }
  return $text
}

# INPUTS
if {$mode ni {func shift mbist}} { stop "unknown mode $mode" }
if {$corner ni {SS FF}} { stop "unknown corner $corner" }
foreach name {TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach file [list $::env(TOP_NETLIST) $::env(BANK_NETLIST) $::env(TOP_SPEF) $::env(BANK_SPEF) {*}$::env(MACRO_LIBS)] {
  if {![file readable $file]} { stop "no file $file" }
}

# LIBERTY
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as it is in shift, and the
# registers behind the gate would go untimed. The condition on the gate's first falling arc is
# therefore removed in copies of the sequential libraries, one set for each session.
suppress_msg 1212
set copies $reports/liberty-$mode-$corner
file mkdir $copies
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {part version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $platform/asap7sc7p5t_${part}_${vt}_${corner}_nldm_${version}.lib*]
    if {[llength $library] != 1} { stop "no single $part $vt library at $corner in $platform" }
    if {$part eq "SEQ"} {
      set file [open $library]
      set text [read $file]
      close $file
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count == 0} { stop "no ICG arc to mend in $library" }
      set library $copies/[file tail $library]
      set file [open $library w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $library
  }
}
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
}

# NETLISTS
# The bank is linked as its own netlist, so that its paths are timed cell by cell.
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
set messages [quiet_output { link_design bukhara_attn }]
puts $messages
if {[regexp {(?i)not found|black box} $messages]} { stop "the netlists do not link completely" }
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {$cell eq ""} { stop "no instance $bank" }
  if {![get_property $cell is_hierarchical]} { stop "$bank is linked to a timing model, not to its netlist" }
}

# PARASITICS
# A top-level net in a SPEF replaces the network that the timer holds for it, while a block's
# net that ends on a port adds to the network of the net above it. The top is therefore read
# first, then each bank copy.
set messages [quiet_output {
  read_spef $::env(TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(BANK_SPEF)
  }
}]
set lost [regexp -all -line {not found|not connected} $messages]
if {$lost > 0} {
  puts [join [lrange [split $messages "\n"] 0 20] "\n"]
  stop "$lost SPEF names do not fit the netlists"
}

# A driver without loads has no parasitics to read, so only loaded nets count.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { stop "cannot find the unannotated driver $name" }
    set pin [sta::get_port_pin $port]
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loads 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { incr loads }
  }
  $edges finish
  return $loads
}

set text [quiet_output { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "cannot read report_parasitic_annotation"
}
set unannotated_loaded {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
  } elseif {$section eq "none" && [regexp {^ (\S.*)$} $line -> name] && [loaded $name] > 0} {
    lappend unannotated_loaded $name
  }
}
set message "parasitics: [llength $unannotated_loaded] loaded drivers unannotated, $partial partially,\
  [expr {$unannotated - [llength $unannotated_loaded]}] drivers without loads"
puts $message
if {[llength $unannotated_loaded] > 0 || $partial > 0} {
  puts [join [lrange $unannotated_loaded 0 20] "\n"]
  stop $message
}

# CONSTRAINTS
# The parasitics are read once, ahead of the SDC, since it counts port budgets from the
# registers' mean clock arrival. A bank's SPEF read twice would add its nets up. Placed
# netlists have no clock tree, and IDEAL_CLOCKS=1 keeps their clocks ideal.
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
set ::env(SIGNOFF_MODE) $mode

# PORT REFERENCES
# The port budgets count from the registers that the top's sign-off chose in this mode and
# corner, as its constraints name them, since over every register of the flat netlist the mean
# clock arrival would fall on a bank register.
if {!$ideal} {
  if {![info exists ::env(TOP_SDC)] || ![file readable $::env(TOP_SDC)]} { stop "no top sign-off constraints (TOP_SDC)" }
  set file [open $::env(TOP_SDC)]
  set text [read $file]
  close $file
  set references {}
  foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict lappend references $clock $pin
  }
  set clocks [expr {$mode eq "shift" ? {clk} : {clk apb_clk}}]
  foreach clock $clocks {
    if {![dict exists $references $clock]} { stop "$::env(TOP_SDC) names no reference register for $clock" }
    set pins [lsort -unique [dict get $references $clock]]
    if {[llength $pins] != 1} { stop "$::env(TOP_SDC) names [llength $pins] reference registers for $clock" }
    set ::env(PORT_REFERENCE_$clock) [lindex $pins 0]
    puts "port budgets of $clock count from [lindex $pins 0]"
  }
}
set ::clock_tree_built [expr {!$ideal}]
source constraints/bukhara_attn.sdc
if {!$ideal} { set_propagated_clock [all_clocks] }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# BIST SELECT OF THE BANKS
# Each bank registers bist_sel at its pin before it steers the 1,406 test muxes. The bank's own
# constraints give that register's paths to the bank's macros three cycles outside shift, for
# the reason given there, and the same exception is set here on each copy.
set fakerams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
foreach bank $banks {
  set net [get_nets $bank/bist_sel]
  while {1} {
    set load [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $load] != 1} { stop "$bank/bist_sel fans out to [llength $load] pins before its register" }
    set cell [get_cells -of_objects $load]
    set reference [get_property $cell ref_name]
    if {![string match INV* $reference] && ![string match BUF* $reference] && ![string match HB* $reference]} { break }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  if {[get_pins -quiet -of_objects $cell -filter "lib_pin_name == QN"] eq ""} {
    stop "$bank/bist_sel reaches [get_full_name $cell] ($reference), not a register"
  }
  set macros 0
  set macro_pins {}
  foreach macro $fakerams {
    if {![string match $bank/* [get_full_name $macro]]} { continue }
    incr macros
    lappend macro_pins {*}[get_pins -of_objects $macro -filter "direction == input && lib_pin_name != clk"]
  }
  if {$macros != 13} { stop "$macros macros found in $bank, 13 expected" }
  if {$mode ne "shift"} {
    set_multicycle_path -setup 3 -from $cell -to $macro_pins
    set_multicycle_path -hold 2 -from $cell -to $macro_pins
  }
}

# CHECKS OF THE CONSTRAINTS
set text [quiet_output { check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks }]
if {[string trim $text] ne ""} {
  puts [join [lrange [split $text "\n"] 0 30] "\n"]
  stop "check_setup is not clean"
}

# SLACK
proc section {title} {
  puts "\nSECTION $title"
}

set report $reports/$mode-$corner.rpt
set row [list $mode $corner]
set boundary [lmap bank $banks { string cat $bank /* }]
sta::redirect_file_begin $report
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  lappend row [format %.1f $wns] [format %.1f $tns] $violators
  section "$check summary"
  puts [format "wns %.1f ps, tns %.1f ps, %d violating endpoints" $wns $tns $violators]

  section "$check worst paths"
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  section "$check into a bank"
  report_checks -path_delay $side -through [get_pins -filter "direction == input" $boundary] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  section "$check out of a bank"
  report_checks -path_delay $side -through [get_pins -filter "direction == output" $boundary] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end

# REPORT SECTIONS
set file [open $report]
set sections {}
foreach part [lrange [split [string map [list "\nSECTION " \x01] [read $file]] \x01] 1 end] {
  dict set sections [lindex [split $part "\n"] 0] $part
}
close $file
foreach check {setup hold} {
  if {![dict exists $sections "$check summary"] || ![regexp {wns \S+ ps} [dict get $sections "$check summary"]]} {
    stop "no $check summary in $report"
  }
  foreach title {"worst paths" "into a bank" "out of a bank"} {
    if {![dict exists $sections "$check $title"] || ![regexp {Startpoint:} [dict get $sections "$check $title"]]} {
      stop "no path in section $check $title of $report"
    }
  }
}
foreach value [lrange $row 2 end] {
  if {![string is double -strict $value]} { stop "slack $value is not a number" }
}

# VERDICT
set failed [expr {[lindex $row 2] < 0 || [lindex $row 5] < 0}]
lappend row [expr {$failed ? "fail" : "pass"}][expr {$ideal ? ", ideal clocks" : ""}]
puts "ROW [format {%-6s %-3s %9s %11s %6s %9s %11s %6s %s} {*}$row]"
if {$failed} { stop "negative slack, see $report" }
puts "flat timing $mode $corner passed"
