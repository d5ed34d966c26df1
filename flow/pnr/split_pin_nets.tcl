# Nets split on their own pins at the router's window edges (see route_eco.tcl)
# nets whose routed wire has a point on a worker boundary of the router's
# incremental iterations and on one of the net's own pins
proc split_pin_nets {block offsets {size 7}} {
  set grid [$block getGCellGrid]
  set lines(x) [$grid getGridX]
  set lines(y) [$grid getGridY]
  foreach axis {x y} {
    set bounds($axis) [dict create]
    set count [llength $lines($axis)]
    foreach offset $offsets {
      for {set index $offset} {$index < $count} {incr index $size} {
        if {$index > 0} {
          dict set bounds($axis) [lindex $lines($axis) $index] 1
        }
      }
    }
  }

  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [lrange [$decoder getPoint_ext] 0 1]}]
        lassign $point x y
        if {[dict exists $bounds(x) $x] || [dict exists $bounds(y) $y]} {
          lappend points [list $layer $x $y]
        }
      }
    }
    $decoder -delete
    if {$points == {}} {
      continue
    }
    set hit 0
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry shape_layer rect
        foreach point $points {
          lassign $point layer x y
          if {[$shape_layer getName] eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax]
              && [$rect yMin] <= $y && $y <= [$rect yMax]} {
            puts "split on pin: [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $layer ($x $y)"
            set hit 1
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}
