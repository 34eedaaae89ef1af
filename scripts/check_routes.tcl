namespace eval route_check {
  variable parent
  variable via_boxes
}

# boxes of a via on its bottom and top routing layers, relative to its lower left corner
proc route_check::via_boxes {via} {
  variable via_boxes
  if {![info exists via_boxes($via)]} {
    set x [[$via getBBox] xMin]
    set y [[$via getBBox] yMin]
    set layers [list [$via getBottomLayer] [$via getTopLayer]]
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] in $layers} {
        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
    }
    set via_boxes($via) $boxes
  }
  return $via_boxes($via)
}

proc route_check::root {node} {
  variable parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# the first terminal that the net's wire leaves apart from its first terminal, or an empty
# string when the wire joins them all
# Each pin, wire segment and via is a node, and two nodes are joined where their boxes on one
# layer overlap or share an edge. The router's patches (RECT in the wire's encoding) are not
# read, since they lie on metal that the wire already has.
proc route_check::open_terminal {net path_iterator path path_shape} {
  variable parent
  array unset parent
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "no wire"
  }

  # pin shapes, one node a terminal
  set layers {}
  set terminals {}
  set node 0
  foreach iterm [$net getITerms] {
    set parent($node) $node
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      dict lappend layers $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
    }
    lappend terminals $node "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    incr node
  }
  foreach bterm [$net getBTerms] {
    set parent($node) $node
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend layers [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
      }
    }
    lappend terminals $node "port [$bterm getName]"
    incr node
  }

  # wire shapes, one node a segment or via
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set parent($node) $node
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [$shape xMin]
        set y [$shape yMin]
        foreach box [via_boxes $via] {
          lassign $box layer x0 y0 x1 y1
          dict lappend layers $layer \
            [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $node]
        }
      } else {
        dict lappend layers [$shape getTechLayer] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $node]
      }
      incr node
    }
  }

  # joins, by a sweep along x on each layer
  # Boxes that meet only at a corner are not joined.
  dict for {layer boxes} $layers {
    set active {}
    foreach box [lsort -integer -index 0 $boxes] {
      lassign $box x0 y0 x1 y1 node
      set kept {}
      foreach other $active {
        lassign $other other_x0 other_y0 other_x1 other_y1 other_node
        if {$other_x1 < $x0} {
          continue
        }
        lappend kept $other
        set width [expr {min($x1, $other_x1) - $x0}]
        set height [expr {min($y1, $other_y1) - max($y0, $other_y0)}]
        if {$height >= 0 && $width + $height > 0} {
          set root [root $node]
          set other_root [root $other_node]
          if {$root != $other_root} {
            set parent($root) $other_root
          }
        }
      }
      lappend kept $box
      set active $kept
    }
  }

  set first [root [lindex $terminals 0]]
  foreach {terminal name} $terminals {
    if {[root $terminal] != $first} {
      return "$name not reached"
    }
  }
  return ""
}

# signal nets of two or more terminals without guides (mode guides) or without a detailed
# route that joins every terminal (mode routes)
proc check_routes {mode} {
  if {$mode ni {guides routes}} {
    error "check_routes takes guides or routes, not $mode"
  }
  set block [ord::get_db_block]
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set checked 0
  set failed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr checked
    if {$mode eq "guides"} {
      if {[llength [$net getGuides]] == 0} {
        lappend failed [$net getName]
      }
    } else {
      set reason [route_check::open_terminal $net $path_iterator $path $path_shape]
      if {$reason ne ""} {
        lappend failed "[$net getName] ($reason)"
      }
    }
  }
  rename $path_shape ""
  rename $path ""
  rename $path_iterator ""
  array unset route_check::parent

  set what [dict get {guides "global-route guides" routes "a complete detailed route"} $mode]
  if {[llength $failed]} {
    set names [join [lrange $failed 0 4] ", "]
    if {[llength $failed] > 5} {
      append names ", ..."
    }
    error "[llength $failed] of $checked signal nets lack $what: $names"
  }
  puts "route check: $checked signal nets, each with $what"
}

if {[info exists ::env(ROUTE_CHECK)]} {
  check_routes $::env(ROUTE_CHECK)
}
