# SLVT share of the placed standard cells, against the specification's limit of 35%.
set limit 35.0
if {[info exists ::env(SLVT_LIMIT)]} { set limit $::env(SLVT_LIMIT) }
read_db $::env(DATABASE)

set counted 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name]} { continue }
  incr counted
  if {[string match *_SL $name]} { incr slvt }
}

# An empty count means the database was not what we expected, which is a failure too.
if {$counted == 0} {
  puts "fail: no standard cells in $::env(DATABASE)"
  exit 1
}
set share [expr {100.0 * $slvt / $counted}]
if {$share > $limit} {
  puts [format "fail: SLVT %d of %d cells, %.1f%%, above %.1f%%" $slvt $counted $share $limit]
  exit 1
}
puts [format "pass: SLVT %d of %d cells, %.1f%%, limit %.1f%%" $slvt $counted $share $limit]
