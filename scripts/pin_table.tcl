set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the outline does not start at the origin"
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# interface of a port, first matching pattern
set interfaces {
  s0_axis_* {stream input 0}
  s1_axis_* {stream input 1}
  m0_axis_* {stream output 0}
  m1_axis_* {stream output 1}
  clk clocks
  hclk clocks
  rst_n resets
  hresetn resets
  irq_done interrupt
  h* AHB-Lite
  scan_* test
  test_mode test
}

proc interface_of {port} {
  foreach {pattern name} $::interfaces {
    if {[string match $pattern $port]} {
      return $name
    }
  }
  error "port $port has no interface"
}

# signal pins by port
# A pin's position is its centre along its edge. Every bit of a bus must share the edge and the
# layer and lie in bit order, so that one row can give it.
set ports {}
set shapes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> port bit]} {
    error "unexpected pin name $name"
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $die_width} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == $die_height} {
    set edge north
  } else {
    error "$name is not on the outline"
  }
  if {$edge in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
    dict incr shapes "[um [$box getDY]] [um [$box getDX]]"
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
    dict incr shapes "[um [$box getDX]] [um [$box getDY]]"
  }
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  if {[dict exists $ports $port]} {
    foreach {key value} [list edge $edge layer $layer direction $direction] {
      if {[dict get $ports $port $key] ne $value} {
        error "the bits of $port differ in $key"
      }
    }
  } else {
    dict set ports $port [dict create edge $edge layer $layer direction $direction bits {}]
  }
  dict with ports $port {
    lappend bits [list $bit $position]
  }
}

set rows {}
dict for {port entry} $ports {
  set bits [lsort -real -index 1 [dict get $entry bits]]
  set first [lindex $bits 0]
  set last [lindex $bits end]
  set axis [expr {[dict get $entry edge] in {west east} ? "y" : "x"}]
  set indices [lmap pair $bits {lindex $pair 0}]
  set label $port
  if {[llength $bits] == 1} {
    set place "$axis [um [lindex $first 1]]"
  } else {
    if {$indices ne [lsort -integer -increasing $indices] && $indices ne [lsort -integer -decreasing $indices]} {
      error "the bits of $port are not in order along the [dict get $entry edge] edge"
    }
    set place [format "%s %s (bit %d) to %s (bit %d)" $axis [um [lindex $first 1]] [lindex $first 0] \
      [um [lindex $last 1]] [lindex $last 0]]
    set label "$port\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
  }
  lappend rows [list [lsearch {west south east north} [dict get $entry edge]] [lindex $first 1] \
    [list [dict get $entry edge] [dict get $entry layer] [interface_of $port] "``$label``" \
      [dict get $entry direction] [llength $bits] $place]]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

if {[dict size $shapes] != 1} {
  error "signal pins differ in size: [dict keys $shapes]"
}
lassign [lindex [dict keys $shapes] 0] along depth

# supply straps by net and layer
# Only shapes that run from edge to edge count as straps, and the short shapes at their ends are
# left out.
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] == 0 && [$box yMax] == $die_height && [$box getDX] < $die_width} {
        set course "vertical"
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set width [$box getDX]
      } elseif {[$box xMin] == 0 && [$box xMax] == $die_width && [$box getDY] < $die_height} {
        set course "horizontal"
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set width [$box getDY]
      } else {
        continue
      }
      dict lappend straps [list [$bterm getName] $layer $course $width] $centre
    }
  }
}

set supply_rows {}
dict for {key centres} $straps {
  lassign $key net layer course width
  set centres [lsort -real $centres]
  set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {um [expr {$b - $a}]}]]
  if {[llength $pitches] > 1} {
    error "$net straps on $layer are not evenly spaced: $pitches"
  }
  set axis [expr {$course eq "vertical" ? "x" : "y"}]
  lappend supply_rows [list $net $layer "$course, edge to edge" [llength $centres] [um $width] \
    "$axis [um [lindex $centres 0]]" [lindex $pitches 0] "$axis [um [lindex $centres end]]"]
}
set supply_rows [lsort -index 1 [lsort -index 0 $supply_rows]]

# rst text
proc list_table {title widths header rows} {
  set text [list ".. list-table:: $title" "   :header-rows: 1" "   :widths: $widths" ""]
  foreach row [concat [list $header] $rows] {
    set marker "   * - "
    foreach cell $row {
      lappend text "$marker$cell"
      set marker "     - "
    }
  }
  return $text
}

set generated [list \
  ".. pin tables begin, written by scripts/pin_table.tcl" \
  "" \
  "The tables in this part are written by scripts/pin_table.tcl from the final database, and are" \
  "not edited by hand. Coordinates are in um from the lower-left corner of the outline at R0, and" \
  "a position is the centre of a pin along its edge. Every signal pin is a rectangle $along um" \
  "along the edge and $depth um deep, touching the outline." \
  ""]
lappend generated {*}[list_table "Signal pins" "8 6 14 26 5 5 36" {Edge Layer Interface Port Dir Pins {Position (um)}} \
  [lmap row $rows {lindex $row 2}]]
lappend generated "" {*}[list_table "Supply pins" "8 8 22 8 10 16 12 16" \
  {Net Layer Direction Straps {Width (um)} {First centre (um)} {Pitch (um)} {Last centre (um)}} $supply_rows]
lappend generated "" ".. pin tables end"

# the document, with the part between the markers replaced
set document doc/integration.rst
set channel [open $document]
set lines [split [read $channel] \n]
close $channel
set begin [lsearch -glob $lines ".. pin tables begin*"]
set end [lsearch -exact $lines ".. pin tables end"]
if {$begin < 0 || $end < $begin} {
  error "$document has no pin table markers"
}
set lines [lreplace $lines $begin $end {*}$generated]
set channel [open $document w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "$document: [llength $rows] signal ports, [llength $supply_rows] supply strap groups"
