source $::env(PROJECT_ROOT)/flow/attn_bank/view_session.tcl
if {$stage ne "final"} { error "hold offsets are written for the routed bank only" }

# HOLD OFFSETS
# write_timing_model forms each clock-to-output arc from the timer's maximum analysis, which
# takes the maximum pin capacitances and transitions along the bank's clock tree, and a view
# holds one arc for setup and hold. A top that reads the views therefore times hold from a bank
# output later than the bank's own minimum analysis does: run 32's flat timing read the drain
# outputs about 23 ps earlier at SS than the top's sign-off on the views. For each output, this
# file gives that difference at one corner, the maximum over rising and falling, from the same
# session, constraints and parasitics as the view. Derates are taken off, since the arcs carry
# none and the top applies its own. The top's ECO adds each figure to the hold target of the
# endpoints that the output drives.
unset_timing_derate
set inputs {}
foreach port [all_inputs] { dict set inputs [get_full_name $port] 1 }
set offsets {}
set no_path {}
set through {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set row {}
  foreach transition {rise fall} {
    set arrivals {}
    foreach analysis {max min} {
      set path [find_timing_paths -path_delay $analysis -${transition}_to $port]
      if {[llength $path] == 0} { break }
      if {[dict exists $inputs [get_full_name [get_property $path startpoint]]]} {
        dict set through $name 1
        break
      }
      lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
    }
    if {[llength $arrivals] == 2} {
      lappend row [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
    }
  }
  if {[llength $row] == 2} {
    dict set offsets $name $row
  } elseif {![dict exists $through $name]} {
    lappend no_path $name
  }
}
if {[dict size $offsets] == 0} { error "no output of the bank has a path from a register" }

set file $build/attn_bank_final_hold_offsets_$corner.txt
set handle [open $file w]
puts $handle "# Written by flow/attn_bank/hold_offsets.tcl: for each output of the routed bank at $corner,"
puts $handle "# its clock-to-output arrival in the maximum analysis less that in the minimum analysis (ps),"
puts $handle "# rising, falling and the larger. A top that reads attn_bank_final_$corner.lib times hold at an"
puts $handle "# endpoint driven by the output as much too kindly."
puts $handle "# port rise fall offset"
set largest 0
foreach name [lsort -dictionary [dict keys $offsets]] {
  lassign [dict get $offsets $name] rise fall
  set offset [expr {max($rise, $fall)}]
  set largest [expr {max($largest, $offset)}]
  puts $handle [format "%s %.2f %.2f %.2f" $name $rise $fall $offset]
}
close $handle
puts [format "%d outputs from registers, largest offset %.1f ps; %d from inputs alone, %d without a path" \
  [dict size $offsets] $largest [dict size $through] [llength $no_path]]
if {[llength $no_path] > 0} { puts "without a path: [join $no_path { }]" }
