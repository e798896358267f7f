proc cell_shapes {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    # The supply rails run along every row and stay where they are.
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} { continue }
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    switch [$inst getOrient] {
      R0 {}
      MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      R180 {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      default { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
    }
    lappend shapes [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $shapes
}

proc nets_over_cells {block insts clearance} {
  set bin 5000
  set boxes {}
  foreach inst $insts {
    foreach shape [cell_shapes $inst] {
      lassign $shape layer x0 y0 x1 y1
      set x0 [expr {$x0 - $clearance}]
      set y0 [expr {$y0 - $clearance}]
      set x1 [expr {$x1 + $clearance}]
      set y1 [expr {$y1 + $clearance}]
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          dict lappend boxes $layer,$i,$j [list $x0 $y0 $x1 $y1 [$inst getName]]
        }
      }
    }
  }
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    $paths begin $wire
    set hit ""
    while {$hit eq "" && [$paths getNextPath $path]} {
      while {$hit eq "" && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { error "[$net getName]: a via without a technology via" }
          set layers {}
          foreach via_box [$via getBoxes] { lappend layers [[$via_box getTechLayer] getName] }
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        foreach layer [lsort -unique $layers] {
          for {set i [expr {$sx0 / $bin}]} {$hit eq "" && $i <= $sx1 / $bin} {incr i} {
            for {set j [expr {$sy0 / $bin}]} {$hit eq "" && $j <= $sy1 / $bin} {incr j} {
              if {![dict exists $boxes $layer,$i,$j]} { continue }
              foreach box [dict get $boxes $layer,$i,$j] {
                lassign $box x0 y0 x1 y1 name
                if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                  set hit $name
                  break
                }
              }
            }
          }
        }
      }
    }
    if {$hit ne ""} { dict set found [$net getName] $hit }
  }
  return $found
}
