set level $::env(LEVEL)
set reports $::env(REPORT_DIR)
set margin 60.0 ;# ps
set macro_counts {attn_bank 13 bukhara_attn 2}
file mkdir $reports

proc stop {message} {
  puts "FAIL: $::level: $message"
  exit 1
}

if {![dict exists $macro_counts $level]} { stop "unknown level" }

# INPUTS
foreach name {DATABASE SPEF MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set libraries $::env(MACRO_LIBS)
if {$level eq "bukhara_attn"} {
  if {![info exists ::env(BANK_LIB)] || $::env(BANK_LIB) eq ""} { stop "BANK_LIB is not set" }
  lappend libraries $::env(BANK_LIB)
}
foreach file [list $::env(DATABASE) $::env(SPEF) {*}$libraries] {
  if {![file readable $file]} { stop "no file $file" }
}

# LIBERTY AND LAYOUT
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {part version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $platform/asap7sc7p5t_${part}_${vt}_SS_nldm_${version}.lib*]
    if {[llength $library] != 1} { stop "no single $part $vt library at SS in $platform" }
    read_liberty $library
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DATABASE)

# PARASITICS
utl::teeStringBegin
read_spef $::env(SPEF)
set messages [utl::teeStringEnd]
set lost [regexp -all -line {not found|not connected} $messages]
if {$lost > 0} {
  puts [join [lrange [split $messages "\n"] 0 10] "\n"]
  stop "$lost names of $::env(SPEF) do not fit $::env(DATABASE)"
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

utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::teeStringEnd]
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
puts "parasitics: [llength $unannotated_loaded] loaded drivers unannotated, $partial partially"
if {[llength $unannotated_loaded] > 0 || $partial > 0} {
  stop "[llength $unannotated_loaded] loaded drivers unannotated, $partial partially, first [lrange $unannotated_loaded 0 4]"
}

# CONSTRAINTS
# Placed databases have no clock tree, and IDEAL_CLOCKS=1 keeps their clocks ideal.
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {!$ideal}]
source constraints/$level.sdc
if {!$ideal} { set_propagated_clock [all_clocks] }
set_operating_conditions -analysis_type on_chip_variation

# FUNCTIONAL LEG OF THE TEST MUXES
# The constraints leave the BIST select free, since it changes within func. The margin is asked
# of functional paths, so the select register is held here at its functional value, through
# any buffers, hold delay cells and inverters, and the BIST engines' paths into the macros drop out.
set value 0
if {$level eq "attn_bank"} {
  set net [get_nets bist_sel]
  while {1} {
    set load [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $load] != 1} { stop "bist_sel fans out to [llength $load] pins before its register" }
    set cell [get_cells -of_objects $load]
    set reference [get_property $cell ref_name]
    if {![string match INV* $reference] && ![string match BUF* $reference] && ![string match HB* $reference]} { break }
    if {[string match INV* $reference]} { set value [expr {!$value}] }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  set select [get_pins -quiet -of_objects $cell -filter "lib_pin_name == QN"]
  set value [expr {!$value}]
} else {
  set pin [get_pins u_bank_nw/bist_sel]
  while {1} {
    set select [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $select]
    set reference [get_property $cell ref_name]
    if {![string match INV* $reference] && ![string match BUF* $reference] && ![string match HB* $reference]} { break }
    if {[string match INV* $reference]} { set value [expr {!$value}] }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
if {[llength $select] != 1} { stop "no single output of the BIST select register [get_full_name $cell]" }
set_case_analysis $value $select
puts "BIST select held at $value on [get_full_name $select]"

# MACROS
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} { lappend macros [$inst getName] }
}
set expected [dict get $macro_counts $level]
if {[llength $macros] != $expected} { stop "[llength $macros] macros found, $expected expected" }

# WORST PATH EACH WAY
proc worst {direction pins} {
  set ends [find_timing_paths -path_delay max $direction $pins -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} { return {} }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  set far [expr {$direction eq "-to" ? [get_property $end startpoint] : [get_property $end endpoint]}]
  return [list $slack [get_full_name $far]]
}

set report $reports/macro_paths_$level.txt
set file [open $report w]
puts $file [format "%-22s %-16s %10s  %-50s %10s  %s" macro master "in (ps)" "from" "out (ps)" "to"]
set failures {}
set lowest inf
set worst_path {}
foreach name [lsort $macros] {
  set cell [get_cells $name]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set row [list $name [get_property $cell ref_name]]
  foreach {direction pins way} [list -to $inputs into -through $outputs "out of"] {
    set found [worst $direction $pins]
    if {$found eq ""} {
      lappend failures "no timed path $way $name"
      lappend row - -
      continue
    }
    lassign $found slack far
    lappend row $slack $far
    if {$slack < $margin} { lappend failures [format "%s %s keeps %.1f ps, under %.0f ps" $way $name $slack $margin] }
    if {$slack < $lowest} {
      set lowest $slack
      set worst_path [list $direction $pins]
    }
  }
  puts $file [format "%-22s %-16s %10s  %-50s %10s  %s" {*}[lmap value $row {
    expr {[string is double -strict $value] ? [format %.1f $value] : $value}
  }]]
}
close $file

# Path ends do not outlive the next search, so the worst path is found again for its report.
if {$worst_path ne ""} {
  sta::redirect_file_append_begin $report
  puts "\nWorst macro path"
  report_checks -path_delay max {*}$worst_path -format full_clock_expanded -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}

# VERDICT
set file [open $report]
puts [read $file]
close $file
if {[llength $failures] > 0} {
  foreach failure $failures { puts "FAIL: $level: $failure" }
  exit 1
}
puts [format "macro paths of %s passed: %d macros, worst %.1f ps against %.0f ps%s" $level [llength $macros] $lowest $margin \
  [expr {$ideal ? ", ideal clocks" : ""}]]
