# SESSIONS
# Run as a stage, the script only starts the route sessions, each an OpenROAD process of its own
# that begins from the last one's result. With the repair's session still open beside it, the
# router's first session on run 25's bank took the pair to 14 GB.
if {![info exists ::env(ECO_ROUTE_IN)]} {
  if {!$::env(ECO_REPAIR)} { exit }
  set route_nets $::env(BUILD_DIR)/reports/eco_route_nets.txt
  close [open $route_nets w]
  set route_db 5_3_eco_grt.odb
  foreach attempt {1 2 3 4} {
    exec env ECO_ROUTE_IN=$route_db ECO_ROUTE_NETS=$route_nets ECO_ROUTE_LAST=[expr {$attempt == 4}] \
      openroad -no_splash -threads [ord::thread_count] -exit $::env(PROJECT_ROOT)/flow/scripts/eco_route.tcl \
      >@ stdout 2>@ stderr
    if {[file size $route_nets] == 0} { break }
    set route_db 5_3_eco.odb
  }
  exit
}

set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/$::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# NETS FROM THE LAST ROUTE
# Each line of ECO_ROUTE_NETS is "free NET", a routed net that this route may move, or
# "again NET", a net that loses its wires first.
set free {}
set handle [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(free|again) (.+)$} $line -> action name]} { continue }
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "$::env(ECO_ROUTE_NETS) names net $name, which the database does not have" }
  if {$action eq "again" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set free $name 1
}
close $handle

# HELD NETS
# On the bank, the router's first pass over the routed design passed 10 GB at three threads, as
# the first route's did. A net that keeps its wires is therefore held as a special net, which the
# router reads as fixed shapes and does not route. Its guides are put aside, since the router
# stops on the guides of a special net (DRT-0218), and a copy of its wires is kept apart, since
# the router drops the wires of special nets when it writes its result.
# The router reads only the special wiring of a special net, not its regular wires. Held that
# way alone, run 25's bank came out with 66 shorts in the GDS, so each held net also gets its
# segments, vias and patches as special boxes for the route.
set holder [odb::dbNet_create $block eco_held_wires]
set held_guides {}
set held_wires {}

# Both sides of a special box must not be odd, so a box is widened by one unit where they are.
proc held_box {swire layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
    incr x2
  }
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
}

# The decoder gives a patch's corners only through reference arguments, which Tcl can't pass,
# so they are read from the wire's own codes (a patch code and three operands).
set decoder [odb::dbWireDecoder]

proc hold_shapes {net} {
  set wire [$net getWire]
  set patches {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend patches [lmap j {0 1 2 3} {$wire getData [expr {$i + $j}]}]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $::decoder begin $wire
  set layer NULL
  set last {}
  set previous {}
  while {[set opcode [$::decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [$::decoder getLayer]
        if {$last ne ""} { set previous $last }
        set last {}
      }
      4 - 5 {
        lassign [$::decoder getPoint] x y
        if {$last ne "" && ($x != [lindex $last 0] || $y != [lindex $last 1])} {
          set half [expr {[$layer getWidth] / 2}]
          lassign $last x0 y0
          held_box $swire $layer [expr {min($x, $x0) - $half}] [expr {min($y, $y0) - $half}] \
            [expr {max($x, $x0) + $half}] [expr {max($y, $y0) + $half}]
        }
        set last [list $x $y]
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$::decoder getVia] : [$::decoder getTechVia]}]
        if {$last eq ""} { set last $previous }
        odb::dbSBox_create $swire $via {*}$last STRIPE
        set layer [expr {[$layer getName] eq [[$via getTopLayer] getName] ? [$via getBottomLayer] : [$via getTopLayer]}]
      }
      8 {
        set patches [lassign $patches patch]
        lassign $patch left bottom right top
        lassign $last x y
        held_box $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
      }
    }
  }
}

proc hold {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  dict set ::held_guides [$net getName] $guides
  $net clearGuides
  set copy [odb::dbWire_create $::holder]
  $copy append [$net getWire]
  $copy detach
  dict set ::held_wires [$net getName] $copy
  $net setSpecial
  hold_shapes $net
}

proc release {net} {
  $net destroySWires
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [dict get $::held_wires [$net getName]] attach $net
  foreach guide [dict get $::held_guides [$net getName]] {
    lassign $guide layer via_layer x_min y_min x_max y_max congested
    set box [odb::new_Rect $x_min $y_min $x_max $y_max]
    odb::dbGuide_create $net $layer $via_layer $box $congested
    odb::delete_Rect $box
  }
}

# A net without wires (new from the repair, or routed again) is routed in this session like a
# free one, and both kinds stay free in every later session: held, a net that this session routed
# would turn into fixed shapes, whose markers against other fixed shapes (a supply via stack, a
# macro's obstruction) the router neither reports nor repairs. Run 26 left 8 such spacing
# violations, on nets that the first session had routed.
set routed_here {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] eq "eco_held_wires"} { continue }
  if {[$net getWire] eq "NULL" || [dict exists $free [$net getName]]} {
    lappend routed_here [$net getName]
    continue
  }
  hold $net
}
set held [dict keys $held_wires]
puts "[llength $held] nets held, [dict size $free] nets free, [llength $routed_here] nets routed in this session"

# DETAILED ROUTE
# Pin access was found in eco.tcl with every net still regular: here the router crashed while
# writing the access points of the held nets' pins. The route stops after ECO_DROUTE_END_ITERATION,
# since markers against a held net stay until a later session frees that net.
set end_iteration $::env(ECO_DROUTE_END_ITERATION)
utl::teeStringBegin
set failed [catch {detailed_route -no_pin_access -output_drc $reports/eco_drc.rpt -droute_end_iter $end_iteration \
  -verbose 1} message]
set route_log [utl::teeStringEnd]
foreach name $held {
  release [$block findNet $name]
}
odb::dbNet_destroy $holder

# NETS FOR THE NEXT ROUTE
# The router can stop on a pin that it finds no access point for (DRT-1231), even on a net that
# the repair left alone. That net is routed again without its wires. A net that is named in a
# remaining marker, held or not, is left free in the next route.
set next {}
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0 || $::env(ECO_ROUTE_LAST)} { error "detailed route: $message" }
  foreach {line pin} $pins {
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
    lappend next "again [$net getName]"
  }
} else {
  # The marker report escapes a bus bit's brackets (acc_rdata\[98\]), which the database may not.
  # Read that way unchanged, such a net stayed held in run 27's trial and kept two shorts.
  set handle [open $reports/eco_drc.rpt]
  set report [read $handle]
  close $handle
  set marked {}
  foreach source [lsort -unique [regexp -all -inline {net:\S+} $report]] {
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {"\\" ""} $name]]
    }
    if {$net eq "NULL"} { error "marker names net $name, which the database does not have" }
    if {![$net isSpecial]} {
      dict set marked [$net getName] 1
    }
  }
  # A marker against a fixed shape (a supply via stack, a macro's obstruction) stood through
  # fifteen iterations and a reroute from scratch when every net beside it was held. The held
  # nets whose guides come within a micron of a marker are therefore left free with it, except
  # those that eco.tcl kept for timing (eco_kept_nets.txt).
  set reach [expr {[$block getDefUnits]}]
  set boxes {}
  foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    lappend boxes [lmap value [list $x1 $y1 $x2 $y2] sign {-1 -1 1 1} {
      expr {round($value * [$block getDefUnits]) + $sign * $reach}
    }]
  }
  if {[llength $boxes] == 0 && [llength $marked] > 0} { error "markers without a readable bbox in $reports/eco_drc.rpt" }
  set handle [open $reports/eco_kept_nets.txt]
  set kept {}
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} { dict set kept $name 1 }
  }
  close $handle
  dict for {name guides} $held_guides {
    if {[dict exists $kept $name]} { continue }
    foreach guide $guides {
      lassign $guide layer via_layer gx1 gy1 gx2 gy2
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$gx1 <= $bx2 && $gx2 >= $bx1 && $gy1 <= $by2 && $gy2 >= $by1} {
          dict set marked $name 1
          break
        }
      }
      if {[dict exists $marked $name]} { break }
    }
  }
  foreach name [dict keys $marked] {
    lappend next "free $name"
  }
}
if {[llength $next] > 0 && !$::env(ECO_ROUTE_LAST)} {
  foreach name $routed_here {
    if {"again $name" ni $next && "free $name" ni $next} {
      lappend next "free $name"
    }
  }
}
set handle [open $::env(ECO_ROUTE_NETS) w]
puts -nonewline $handle [join $next "\n"]
close $handle
if {[llength $next] > 0 && !$::env(ECO_ROUTE_LAST)} {
  puts "[llength $next] nets listed for the next route"
  write_db $build/5_3_eco.odb
  exit
}

# Markers left after the last session stay in the database for the sign-off's routing check.
if {[llength $next] > 0} {
  puts "ECO route: markers remain after the last session on [llength $next] nets"
}
# The router leaves a net that has no guides unrouted and reports no marker for it.
if {![design_is_routed -verbose]} {
  write_db $build/5_3_eco_failed.odb
  error "nets without wires after the ECO route"
}
write_db $build/5_3_eco.odb
puts "saved 5_3_eco.odb"
check_antennas -report_file $reports/eco_antennas.txt
