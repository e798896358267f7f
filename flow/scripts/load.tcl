set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

suppress_message STA 1212

proc cell_libraries {process} {
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {part version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend libraries {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${process}_nldm_${version}.lib*]
    }
  }
  return $libraries
}

# A hardened block has one view for each process corner, named by HARDENED_LIBS_SS, _TT
# and _FF. HARDENED_LIBS is the slow view, which placement reads.
proc hardened_libraries {process} {
  if {![info exists ::env(HARDENED_LIBS)]} { return {} }
  if {![info exists ::env(HARDENED_LIBS_$process)]} {
    error "the hardened blocks have no $process view (HARDENED_LIBS_$process)"
  }
  foreach lib $::env(HARDENED_LIBS_$process) {
    if {![file readable $lib]} { error "hardened view $lib not found" }
  }
  return $::env(HARDENED_LIBS_$process)
}

# Placement is judged at the slow corner alone. Stages that repair hold set ::corners
# (corner name and process) before sourcing this file, and the fakerams' one typical view
# serves every corner.
if {[info exists ::corners]} {
  define_corners {*}[dict keys $::corners]
  dict for {corner process} $::corners {
    foreach lib [concat [cell_libraries $process] $::env(ADDITIONAL_LIBS) [hardened_libraries $process]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat [cell_libraries SS] $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  if {[info exists ::env(HARDENED_LIBS)]} {
    foreach lib $::env(HARDENED_LIBS) {
      read_liberty $lib
    }
  }
}

# A pattern that matches nothing is only a warning to the timer, so the names are kept for the checks.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set ::sdc_unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  source $::platform/setRC.tcl
}

proc load_netlist {netlist} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  if {[info exists ::env(HARDENED_LEFS)]} {
    foreach lef $::env(HARDENED_LEFS) {
      read_lef $lef
    }
  }
  read_verilog $::build/$netlist
  link_design $::env(DESIGN_NAME)
  read_constraints
}

proc load_stage {database} {
  read_db $::build/$database
  read_constraints
}

proc save_stage {database} {
  write_db $::build/$database
  puts "saved $database"
}

# ROUTING CAPACITY
# The global router keeps ROUTING_ADJUSTMENT of every layer's tracks free for detailed
# routing. UPPER_LAYER_ADJUSTMENT, a layer range and a value, sets another share for the
# upper layers.
proc set_routing_adjustments {} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  if {[info exists ::env(UPPER_LAYER_ADJUSTMENT)] && $::env(UPPER_LAYER_ADJUSTMENT) ne ""} {
    lassign $::env(UPPER_LAYER_ADJUSTMENT) layers value
    set_global_routing_layer_adjustment $layers $value
  }
}

# BLOCK ABSTRACT
# write_abstract_lef obstructs the bounding box of the block's shapes, which stopped up to 0.9 um
# short of the outline on the placed bank and 0.14 um on the routed one. The top routed a supply
# wire into that gap and shorted it to the bank, so every obstruction is widened to the outline.
# The placed and routed abstracts are then the same.
proc write_block_abstract {file} {
  write_abstract_lef -bloat_occupied_layers $file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "RECT %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set widened 0
  set inside 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
    if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
    if {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr widened
    }
    lappend kept $line
  }
  if {$widened == 0} { error "abstract $file has no obstruction to widen" }
  set handle [open $file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
