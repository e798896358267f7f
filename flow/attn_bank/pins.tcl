source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]

# PIN ORDER
# Every pin is on the spine-facing (east) edge, from its south end up. Mirroring puts
# the south end of every bank at the middle of the die, where fill, drain and merge meet.
# The scan ports come first, so that every bank's chains start and end near the middle of
# the die: at the north end of the south banks they were 290 um from the test pins.
set groups {
  test_mode scan_en {scan_in[*]} {scan_out[*]}
  {part_data[*]} part_valid cmd_score_done cmd_tile_done
  clk
  cmd_valid cmd_op {cmd_count[*]} cmd_restart cmd_drain_hold cmd_rd_valid cmd_rd_head {cmd_rd_row[*]}
  fill_valid fill_query {fill_data[*]}
  rst_n bist_sel bist_start bist_done {bist_fail[*]}
}

proc bit_order {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { return [list $base $bit] }
  return [list $name 0]
}

set ordered {}
foreach pattern $groups {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  set names [lsort -command {apply {{a b} {
    lassign [bit_order $a] base_a bit_a
    lassign [bit_order $b] base_b bit_b
    expr {$bit_a - $bit_b}
  }}} $names]
  lappend ordered {*}$names
}
set port_count [llength [get_ports *]]
if {[llength $ordered] != $port_count} {
  error "pin order names [llength $ordered] of $port_count ports"
}

# PLACEMENT ON M4
# The part_ pins take every fourth track. Their 256 registers, inverters and port buffers sit
# beside them, and on every other track they overflowed the global router there. The fill_data
# pins take every third: at every other track, 371 of the 455 markers left by detailed routing
# lay among their port registers (run 18).
set y [expr {$::env(PIN_START) + 0.012}]
foreach name $ordered {
  if {[string match part_data* $name]} {
    set pitch $::env(PART_PIN_PITCH)
  } elseif {[string match fill_data* $name]} {
    set pitch $::env(FILL_PIN_PITCH)
  } else {
    set pitch $::env(PIN_PITCH)
  }
  place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size {0.240 0.024} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
puts [format "%d pins from %.3f to %.3f um on the east edge" [llength $ordered] $::env(PIN_START) $y]

save_stage 2_2_pins.odb
