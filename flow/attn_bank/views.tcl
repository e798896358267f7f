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

# VIEW_STAGE final writes the views of the routed bank, from its extracted parasitics, and
# the abstract. VIEW_STAGE cts writes timing views of the bank with its clock tree built, from
# placement estimates with the tree's wires on M5, where the router puts them. The top's clock
# tree is balanced on these, so that it can be built while the bank is routed; the bank's
# footprint and pins are the placed abstract's.
set stage final
if {[info exists ::env(VIEW_STAGE)]} { set stage $::env(VIEW_STAGE) }
if {$stage eq "final"} {
  load_stage 6_final.odb
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
} elseif {$stage eq "cts"} {
  load_stage 4_cts.odb
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  error "VIEW_STAGE must be final or cts"
}

# VIEWS
# The names differ from the placed abstract's, which the top's floorplan reads meanwhile.
write_timing_model -library_name attn_bank_${stage}_$corner -cell_name attn_bank $build/attn_bank_${stage}_$corner.lib
if {$stage eq "final"} {
  write_abstract_lef -bloat_occupied_layers $build/attn_bank_final.lef
}
report_clock_latency -digits 1
