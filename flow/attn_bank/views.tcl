set corner $::env(VIEW_CORNER)
set corners [list $corner $corner]
set clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# write_timing_model counts the clock port's driving cell into every arc, which would make
# the top read hold from the bank about 25 ps too kindly. The constraints are therefore read
# with set_driving_cell kept off the clock port.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} { lappend kept $port }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

# The views of the routed bank, from its extracted parasitics, and its abstract
load_stage 6_final.odb
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# VIEWS
# The names differ from the placed abstract's, which the top's floorplan reads meanwhile.
write_timing_model -library_name attn_bank_final_$corner -cell_name attn_bank $build/attn_bank_final_$corner.lib
write_block_abstract $build/attn_bank_final.lef
report_clock_latency -digits 1
