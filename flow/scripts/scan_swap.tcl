source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP TO SCAN FLOPS
# scan_replace fails on this kit, so each DFFHQN is rebuilt as the SDFH of its drive and Vt
# under the same name. Both have D, CLK and QN, and the scan flop adds SE and SI.
proc swap_to_scan {inst scan_master scan_enable} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $::block $scan_master $name]
  dict for {pin net} $nets {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$name: [$scan_master getName] has no pin $pin" }
    $iterm connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} { continue }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }
  swap_to_scan $inst $scan_master $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
puts "swapped $swapped flops to scan flops, $plain plain flops left"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

global_connect
save_stage 2_floorplan.odb
