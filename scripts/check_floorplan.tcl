set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set checked 0

proc expect {condition message} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

# outline
lassign [corners [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [corners [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
# frozen at RTL freeze: die 259.2 x 162.0 um, core 2.16 um inside it on every side
set frozen_die {0 0 259.2 162.0}
set frozen_core {2.16 2.16 257.04 159.84}
foreach name {die core} {
  set box [list [set ${name}_x0] [set ${name}_y0] [set ${name}_x1] [set ${name}_y1]]
  foreach value $box frozen [set frozen_$name] {
    expect {abs([um $value] - $frozen) < 0.001} [format "%s is %s dbu, not the frozen %s um" $name $box [set frozen_$name]]
  }
}

# keep-out, from the die: centre at 60% and 45%, 12% by 15%
# The placement blockage and the routing blockage on each of M1 to M7 must each contain it.
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set keepout [list [expr {round($die_x0 + 0.54 * $die_width)}] [expr {round($die_y0 + 0.375 * $die_height)}] \
                  [expr {round($die_x0 + 0.66 * $die_width)}] [expr {round($die_y0 + 0.525 * $die_height)}]]
set keepout_area [expr {[um [expr {[lindex $keepout 2] - [lindex $keepout 0]}]] * [um [expr {[lindex $keepout 3] - [lindex $keepout 1]}]]}]
lassign [lmap value $keepout {um $value}] x0 y0 x1 y1
puts [format "keep-out x %.3f to %.3f um, y %.3f to %.3f um" $x0 $x1 $y0 $y1]

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

set blocked {}
foreach blockage [$block getBlockages] {
  set box [corners [$blockage getBBox]]
  if {![$blockage isSoft] && [contains $box $keepout]} {
    set blocked $box
  }
}
expect {[llength $blocked]} "no placement blockage contains the keep-out"

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer && [contains [corners [$obstruction getBBox]] $keepout]} {
      set covered 1
    }
  }
  expect {$covered} "no routing blockage on $layer contains the keep-out"
}

foreach row [$block getRows] {
  if {[overlap [corners [$row getBBox]] $keepout]} {
    lappend failures "row [$row getName] reaches into the keep-out"
  }
}
incr checked

foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlap [corners [$inst getBBox]] $keepout]} {
    lappend failures "[$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
  }
}
incr checked

set low_layers {M1 M2 M3 M4 M5 M6 M7}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" && [$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getBottomLayer]
      } elseif {$layer eq "NULL"} {
        set layer [[$box getBlockVia] getBottomLayer]
      }
      if {[$layer getName] in $low_layers && [overlap [corners $box] $keepout]} {
        lappend failures "[$net getName] has a [$layer getName] supply shape in the keep-out"
        break
      }
    }
  }
}
incr checked

# utilisation: synthesised cell area and macro area over the core less the keep-out
# It follows the synthesis now that the outline is frozen, so it is reported, not judged.
set prop [odb::dbDoubleProperty_find $block synth_cell_area_um2]
expect {$prop ne "NULL"} "the database does not record the synthesised cell area"
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {$prop ne "NULL"} {
  set cell_area [$prop getValue]
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / ([um $core_width] * [um $core_height] - $keepout_area)}]
  puts [format "utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um less keep-out %.0f um2)" \
    $utilisation $cell_area $macro_area [um $core_width] [um $core_height] $keepout_area]
}

# macros
# Eight SRAMs inside the core, apart, unrotated: the west bank of each pair mirrored (MY)
# with its pins facing the east bank at R0 across the channel, halos of 2 um on pin edges.
expect {[llength $macros] == 8} "[llength $macros] macros, not 8"
foreach inst $macros {
  set box [corners [$inst getBBox]]
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is not fixed"
  expect {[lindex $box 0] >= $core_x0 && [lindex $box 1] >= $core_y0 && [lindex $box 2] <= $core_x1 && [lindex $box 3] <= $core_y1} \
    "[$inst getName] lies outside the core"
  expect {[$inst getOrient] in {R0 MY}} "[$inst getName] is at [$inst getOrient], not R0 or MY"
  foreach other $macros {
    if {$other ne $inst && [overlap $box [corners [$other getBBox]]]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
  if {[$inst getOrient] eq "MY"} {
    set halo [list [lindex $box 2] [lindex $box 1] [expr {[lindex $box 2] + round(2.0 * $dbu)}] [lindex $box 3]]
  } else {
    set halo [list [expr {[lindex $box 0] - round(2.0 * $dbu)}] [lindex $box 1] [lindex $box 0] [lindex $box 3]]
  }
  set kept 0
  foreach blockage [$block getBlockages] {
    if {[corners [$blockage getBBox]] eq $halo} {
      set kept 1
    }
  }
  expect {$kept} "[$inst getName] has no 2 um halo on its pin edge"
  expect {![overlap $halo $keepout]} "the halo of [$inst getName] reaches into the keep-out"
}

foreach {west east} {u_ps_even u_ps_odd u_ab_even u_ab_odd u_bd_even u_bd_odd u_rd_0 u_rd_1} {
  set west_inst [$block findInst $west.u_macro]
  set east_inst [$block findInst $east.u_macro]
  expect {$west_inst ne "NULL" && $east_inst ne "NULL"} "no SRAM pair $west and $east"
  if {$west_inst ne "NULL" && $east_inst ne "NULL"} {
    expect {[$west_inst getOrient] eq "MY" && [$east_inst getOrient] eq "R0"} "$west and $east are not MY and R0"
    expect {[[$west_inst getBBox] xMax] < [[$east_inst getBBox] xMin]} "$west does not face $east from the west"
  }
}

# pins: streams in on the west and out on the east in M4; the rest on the south in M5
proc side_of {pin_box} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $pin_box x0 y0 x1 y1
  if {$x0 <= $die_x0} { return west }
  if {$x1 >= $die_x1} { return east }
  if {$y0 <= $die_y0} { return south }
  if {$y1 >= $die_y1} { return north }
  return inside
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^s[01]_axis_} $name]} {
    set want {west M4}
  } elseif {[regexp {^m[01]_axis_} $name]} {
    set want {east M4}
  } else {
    set want {south M5}
  }
  set bpins [$bterm getBPins]
  expect {[llength $bpins] == 1} "$name has [llength $bpins] pins"
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set side [side_of [corners $box]]
      set layer [[$box getTechLayer] getName]
      expect {[list $side $layer] eq $want} "$name is on the $side edge in $layer, not $want"
      # no pin faces a macro's back across the margin
      set middle [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      foreach inst $macros {
        lassign [corners [$inst getBBox]] x0 y0 x1 y1
        set facing [switch $side {
          west  {expr {$x0 - $core_x0 < 5 * $dbu && $middle > $y0 && $middle < $y1}}
          east  {expr {$core_x1 - $x1 < 5 * $dbu && $middle > $y0 && $middle < $y1}}
          south {expr {$y0 - $core_y0 < 5 * $dbu && $middle > $x0 && $middle < $x1}}
          default {expr 0}
        }]
        expect {!$facing} "$name faces the back of [$inst getName]"
      }
    }
  }
}

# signals on M1 to M7, supplies on M8 and M9
# The routers take the block's routing layers, and the routing blockages keep them out of the
# keep-out below M8.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        expect {$level >= 8} "supply pin [$bterm getName] is on [[$box getTechLayer] getName]"
      } else {
        expect {$level <= 7} "signal pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
set top_layer [$block getMaxRoutingLayer]
expect {$top_layer > 0 && $top_layer <= 7} "signal routing may reach layer $top_layer"

# scan chains: eight, from scan_in[i] to scan_out[i], 0 to 6 on clk and 7 on hclk, each domain's
# chains within one flop of each other, every scan flop on exactly one chain
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return none
}

# the scan flop whose SI the net reaches, through buffers and inverters
proc next_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $inst
      }
      if {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

set scan_flops [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set stitched [expr {[llength $scan_flops] > 0 && [[[lindex $scan_flops 0] findITerm SI] getNet] ne "NULL"}]
if {!$stitched} {
  puts "scan chains are not stitched yet"
} else {
  set on_chain {}
  set lengths {clk {} hclk {}}
  for {set chain 0} {$chain < 8} {incr chain} {
    set domain [expr {$chain < 7 ? "clk" : "hclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inst [next_flop $net]
    while {$inst ne "NULL"} {
      if {[dict exists $on_chain $inst]} {
        lappend failures "chain $chain runs through [$inst getName] twice"
        break
      }
      dict set on_chain $inst $chain
      set root [clock_root [$inst findITerm CLK]]
      expect {$root eq $domain} "chain $chain ($domain) holds [$inst getName], clocked by $root"
      incr length
      set net [[$inst findITerm QN] getNet]
      set inst [next_flop $net]
    }
    expect {$length > 0} "chain $chain holds no flop"
    expect {[reaches_port $net "scan_out\[$chain\]"]} "chain $chain does not end at scan_out\[$chain\]"
    dict lappend lengths $domain $length
    puts "chain $chain ($domain): $length flops"
  }
  expect {[dict size $on_chain] == [llength $scan_flops]} "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops are on no chain"
  dict for {domain counts} $lengths {
    if {[llength $counts]} {
      set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
      expect {$spread <= 1} "the $domain chains differ by $spread flops"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: $checked checks passed"
