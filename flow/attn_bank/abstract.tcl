# The slow view is the one the top's flow reads. The typical and fast views serve the top's
# early sign-off, and each is written in a session of its own, since a session with several
# corners gives every view the slow corner's clock to output.
set corner SS
if {[info exists ::env(VIEW_CORNER)]} { set corner $::env(VIEW_CORNER) }
if {$corner ne "SS"} { set corners [list $corner $corner] }
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

load_stage 3_place.odb
set view [expr {$corner eq "SS" ? "attn_bank.lib" : "attn_bank_place_$corner.lib"}]

# A driving cell on the clock port would go into every arc of the model, so the views
# are written with ideal drivers.
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -library_name attn_bank_place_$corner -cell_name attn_bank $build/$view
if {$corner eq "SS"} {
  write_block_abstract $build/attn_bank.lef
}

# IDEAL CLOCK
# Before the tree the clock gates drive their flops unbuffered, and the timer writes that as an
# insertion delay of 1.3 to 3.4 ns on clk, which the top subtracts from every arc. The arcs were
# found with the clock ideal, so the clock tree paths are dropped from the view.
set file [open $build/$view]
set lines [split [read $file] "\n"]
close $file
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {clock_tree_path} [join $group "\n"]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}
set file [open $build/$view w]
puts -nonewline $file [join $kept "\n"]
close $file
