set level $::env(LEVEL)
set stages [list synthesized placed routed]
set databases [dict create placed $::env(PLACED) routed $::env(ROUTED)]
foreach file [list $::env(NETLIST) {*}[dict values $databases]] {
  if {![file readable $file]} { error "$file not found" }
}

# ROWS
# A row is a unit, the instance under the level's own module that a cell's name starts with.
# Instances that differ only in a trailing number (u_latent0 to u_latent9) share a row. The
# merge's eight lanes (u_merge/g_lane[k].u_fsum) have a row of their own. Cells without a
# unit go to rows by kind.
proc unit_row {path} {
  if {[regexp {^u_merge/g_lane\\?\[[0-9]+\\?\]} $path]} { return "u_merge lanes" }
  if {![regexp {^(u_[^/]+)/} $path -> unit]} { return "" }
  regsub {([^0-9])[0-9]+$} $unit {\1#} unit
  return $unit
}

set kinds [list top tie clock hold repair port scan]
set kind_labels [dict create \
  top "``$level`` outside the units" \
  tie "tie cells" \
  clock "clock tree buffers" \
  hold "hold buffers" \
  repair "repair buffers" \
  port "port buffers" \
  scan "scan output buffers"]

proc kind_row {name master_name} {
  if {[string match TIE* $master_name]} { return tie }
  if {[dict exists $::top_cells [string map {\\ {}} $name]]} { return top }
  if {[regexp {^(clkbuf_|clkload[0-9]|delaybuf_)|clock|clk_buffer} $name]} { return clock }
  if {[regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} $name]} { return hold }
  if {[regexp {^(wire|load_slew|rebuffer|clone|split|max_length|place|eco_split)[0-9]*$} $name]} { return repair }
  if {[regexp {^(input|output)[0-9]+$|_port_buffer[0-9]*$} $name]} { return port }
  if {[regexp {^scan_out_buffer_[0-9]+$} $name]} { return scan }
  return ""
}

proc count {row stage} {
  global counts
  set value 0
  if {[dict exists $counts $row $stage]} { set value [dict get $counts $row $stage] }
  dict set counts $row $stage [incr value]
}

# SYNTHESIZED NETLIST
# The netlist keeps the hierarchy, one module per instance, named TYPE$LEVEL.PATH. Only
# library cells are counted. Macros, the bank at the top and the submodules are not.
set counts [dict create]
set modules [dict create]
set top_cells [dict create]
set handle [open $::env(NETLIST)]
set lines [split [read $handle] "\n"]
close $handle
foreach line $lines {
  if {[regexp {^module \\?([^ (]+)} $line -> name]} { dict set modules $name 1 }
}
if {![dict exists $modules $level]} { error "$::env(NETLIST) has no module $level" }

# A module name TYPE$LEVEL.PATH gives the module's type and its instance path, with slashes.
proc split_module {name} {
  lassign [split $name \$] type path
  if {![string match "$::level.*" $path]} { return {} }
  return [list $type [string map {. /} [string range $path [string length "$::level."] end]]]
}

set module ""
set unknown {}
foreach line $lines {
  if {[regexp {^module \\?([^ (]+)} $line -> module]} {
    lassign [split_module $module] type path
    continue
  }
  if {![regexp {^  \\?(\S+) +\\?(\S+) +\($} $line -> type name]} { continue }
  if {[dict exists $modules $type] || [string match fakeram* $type] || $type eq "attn_bank"} { continue }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $type]} {
    lappend unknown "$type $name"
    continue
  }
  if {$module eq $level} {
    dict set top_cells $name 1
    count [expr {[string match TIE* $type] ? "tie" : "top"}] synthesized
  } else {
    set row [unit_row $path/]
    if {$row eq ""} { error "module $module lies under no unit" }
    count $row synthesized
  }
}
if {[llength $unknown] > 0} { error "cells of unknown type in $::env(NETLIST): [lrange $unknown 0 9]" }

# PLACED AND ROUTED DATABASES
# Fillers, taps and end caps, macros and the banks are not counted.
dict for {stage file} $databases {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} { error "$file holds [$block getName], not $level" }
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { continue }
    set name [$inst getName]
    set row [unit_row $name]
    if {$row eq ""} { set row [kind_row $name [$master getName]] }
    if {$row eq ""} {
      lappend unknown $name
      continue
    }
    count $row $stage
  }
  if {[llength $unknown] > 0} {
    error "[llength $unknown] cells of $file belong to no unit or kind: [lrange $unknown 0 9]"
  }
  odb::dbDatabase_destroy $db
}

# TABLE
proc label {row} {
  if {$row eq "u_merge lanes"} { return "``u_merge`` lanes 0 to [expr {[dict get $::instances $row] - 1}]" }
  if {$row eq "u_merge"} { return "``u_merge`` outside the lanes" }
  if {[regexp {^(.*)#$} $row -> base]} {
    set last [expr {[dict get $::instances $row] - 1}]
    return "``${base}0``[expr {$last == 1 ? ", " : " to "}]``$base$last``"
  }
  return "``$row``"
}

# Instances per row and their module, from the netlist's module names
set instances [dict create]
set module_of [dict create]
dict for {name unused} $modules {
  lassign [split_module $name] type path
  if {![regexp {^u_[^/]+$} $path] && ![regexp {^u_merge/g_lane\[[0-9]+\]/[^/]+$} $path]} { continue }
  set row [unit_row $path/]
  dict incr instances $row
  dict set module_of $row $type
}

set units {}
foreach row [lsort [dict keys $counts]] {
  if {$row ni $kinds} { lappend units $row }
}

proc thousands {value} {
  return [regsub -all {(\d)(?=(\d{3})+$)} $value {\1,}]
}

set output $::env(OUTPUT)
set handle [open $output.new w]
puts $handle ".. Generated by scripts/cell_table.tcl from run $::env(RUN) (make cell-tables). Do not edit.\n"
puts $handle ".. list-table:: Standard cells of $level by instance, run $::env(RUN)\n   :header-rows: 1\n   :widths: 34 18 16 16 16\n"
puts $handle "   * - Instance\n     - Module\n     - Synthesized\n     - Placed\n     - Routed"
set totals [dict create synthesized 0 placed 0 routed 0]
foreach row [concat $units $kinds] {
  if {![dict exists $counts $row]} { continue }
  if {$row in $kinds} {
    set first [dict get $kind_labels $row]
    set second ""
  } else {
    set first [label $row]
    set second [dict get $module_of $row]
    if {[dict get $instances $row] > 1} { append second " (x[dict get $instances $row])" }
  }
  puts $handle "   * - $first\n     - $second"
  foreach stage $stages {
    set value 0
    if {[dict exists $counts $row $stage]} { set value [dict get $counts $row $stage] }
    dict incr totals $stage $value
    puts $handle "     - [thousands $value]"
  }
}
puts $handle "   * - Total\n     -"
foreach stage $stages {
  puts $handle "     - [thousands [dict get $totals $stage]]"
}
close $handle
file rename -force $output.new $output
puts "wrote $output: [dict get $totals synthesized] synthesized, [dict get $totals placed] placed, [dict get $totals routed] routed"
