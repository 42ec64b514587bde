# Procedures shared by the ECO scripts on the routed database (flow/eco.tcl, eco/price_rule.tcl)

# The signal nets of the cells that stand beside any of the given instances: in a row that the instance covers,
# and within the margin (in database units) of its left or right edge. A new or moved cell can take the access
# point of a neighbour's pin, and the detailed router then stops on a net that was not changed (DRT-1231), so
# these nets are routed again too. Clock nets are left as they are, so that the tree keeps its wires.
proc fxd_eco_neighbour_nets {block insts margin} {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set nets [dict create]
  if {[llength $boxes] == 0} {
    return $nets
  }
  # Index the changed cells by row (their lower edge), then test every other placed cell against its rows
  set rows [dict create]
  foreach box $boxes {
    dict lappend rows [lindex $box 1] $box
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} {
      continue
    }
    set near 0
    foreach changed [dict get $rows $y] {
      lassign $changed x0 y0 x1 y1 name
      if {$name ne [$inst getName] && [$box xMax] >= $x0 - $margin && [$box xMin] <= $x1 + $margin} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
