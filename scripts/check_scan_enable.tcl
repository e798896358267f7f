set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)

proc stop {message} {
  puts "FAIL: $::level $::mode: $message"
  exit 1
}

if {$level ni {attn_bank bukhara_attn}} { stop "unknown level" }
if {$mode ni {func mbist}} { stop "scan_in carries data in shift, so only func and mbist are checked" }

# INPUTS
if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} { stop "no database" }
set libraries {}
if {$level eq "bukhara_attn"} {
  if {![info exists ::env(BANK_LIB)] || ![file readable $::env(BANK_LIB)]} { stop "no bank view" }
  lappend libraries $::env(BANK_LIB)
}

suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {part version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $platform/asap7sc7p5t_${part}_${vt}_SS_nldm_${version}.lib*]
    if {[llength $library] != 1} { stop "no single $part $vt library at SS in $platform" }
    read_liberty $library
  }
}
foreach library [glob $platform/fakeram*.lib] {
  read_liberty $library
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DATABASE)
set sdc constraints/$level.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} { set sdc $::env(SDC) }
if {![file readable $sdc]} { stop "no file $sdc" }
read_sdc $sdc

# SCAN ENABLES
# Every scan flop's SE, and every bank's scan_en at the top, must be held at 0 by the mode's
# case analysis. A flop's SI is then never selected, and a path that ends there carries nothing.
set held 0
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set pin_name [$inst getName]/SE
  } elseif {$master eq "attn_bank"} {
    set pin_name [$inst getName]/scan_en
  } else {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { stop "cannot find $pin_name" }
  if {[sta::pin_sim_logic_value $pin] eq "0"} {
    incr held
  } else {
    lappend loose $pin_name
  }
}
if {[llength $loose] > 0} {
  stop "[llength $loose] scan enables not held at 0, such as [lrange $loose 0 4]"
}
if {$held == 0} { stop "no scan flop found" }

# SCAN INPUT FANOUT
# Each scan_in port may reach, through buffers and inverters only, such SI pins and bank
# scan_in pins.
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ($master eq "attn_bank" && [string match scan_in* $pin])} {
      lappend sinks [$inst getName]/$pin
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet]]
        }
      }
    } else {
      stop "a scan input reaches [$inst getName]/$pin ($master)"
    }
  }
  return $sinks
}

set endpoints 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match scan_in* [$bterm getName]]} { continue }
  set sinks [scan_sinks [$bterm getNet]]
  if {[llength $sinks] == 0} { stop "[$bterm getName] reaches no scan input" }
  incr endpoints [llength $sinks]
}
if {$endpoints == 0} { stop "no scan_in port" }

puts [format "PASS: %s %s: %d scan enables held at 0, the scan_in ports reach only %d scan inputs" \
  $level $mode $held $endpoints]
