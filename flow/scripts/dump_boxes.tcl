read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

# DIE
set die [$block getDieArea]
puts $out "die die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"

# INSTANCES
# Each instance is drawn in the colour of its first level of hierarchy, macros and blocks apart.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} { continue }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {^(u_[A-Za-z0-9_]+)/} $name -> top]} {
    set group $top
  } else {
    set group top
  }
  puts $out "$group $name [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $out
