source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pitch $::env(PIN_PITCH)

proc by_bit {a b} {
  set bit_a 0
  set bit_b 0
  regexp {\[(\d+)\]$} $a -> bit_a
  regexp {\[(\d+)\]$} $b -> bit_b
  return [expr {$bit_a - $bit_b}]
}

# Pins in the given order on M5, centred on the spine.
proc place_row {patterns y} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
    lappend names {*}[lsort -command by_bit $group]
  }
  set x [expr {round(($::die_width - [llength $names] * $::pitch) / 2.0 / 0.048) * 0.048 + 0.012}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.240} -force_to_die_boundary
    set x [expr {$x + $::pitch}]
  }
  return [llength $names]
}

# NORTH EDGE
set north [place_row {
  apb_clk apb_rst_n apb_psel apb_penable apb_pwrite {apb_paddr[*]} {apb_pwdata[*]} {apb_prdata[*]} apb_pready apb_pslverr
  desc_valid desc_ready {desc_data[*]}
  fill_valid fill_ready {fill_data[*]}
  clk rst_n
  test_mode scan_en {scan_in[*]} {scan_out[*]}
} $die_height]

# SOUTH EDGE
set south [place_row {res_valid res_ready res_last {res_data[*]}} 0]

set port_count [llength [get_ports *]]
if {$north + $south != $port_count} { error "placed [expr {$north + $south}] of $port_count ports" }
puts "$north pins on the north edge, $south on the south edge"

save_stage 2_2_pins.odb
