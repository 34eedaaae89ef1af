source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set db [ord::get_db]

# The functional patch of release 1.5 on release 1.4's final database. ECO_PATCH is the
# patch that scripts/eco_patch.py found between the two releases' RTL. Every new cell and net
# takes the prefix patch_, and new registers keep their synthesized names.
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_4_patch.txt
set record [open $report w]

# base cells and connections
# Cells that the base leaves unread are never taken for dead logic of the patch.
proc is_read {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      return 1
    }
  }
  return 0
}
set base [dict create]
set unread [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] 1
  if {![is_read $inst]} {
    dict set unread [$inst getName] 1
  }
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Fillers go before the patch and come back in the final stage. The guides of the base stay,
# and the nets that change get new ones at the end.
remove_fillers
global_route -start_incremental

# patch_net REFERENCE: the net that a patch reference names
# new NAME is a net of the patch, pin INST PIN the net on a register's or clock gate's output,
# port NAME the net behind an input port's buffer, tie 0 or 1 a tie cell of its own.
set tie_index 0
proc patch_net {reference} {
  global block db tie_index
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "the patch names the missing cell $name"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block patch_net_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin]
        $iterm connect $net
      }
      return $net
    }
    port {
      # An input port drives its port buffer, in places behind a hold buffer, and the last
      # buffer's output is the port's signal inside.
      set net [[$block findBTerm $name] getNet]
      while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          return $net
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    tie {
      set master [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set inst [odb::dbInst_create $block $master patch_tie_$tie_index]
      set net [odb::dbNet_create $block patch_tie_net_$tie_index]
      [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
      incr tie_index
      return $net
    }
  }
  error "unknown patch reference $reference"
}

# scan twin of a plain flop, as the scan swap step chose it
proc scan_master {name} {
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge drive flavour]} {
    error "no scan twin for $name"
  }
  return SDF${edge}x${drive}_ASAP7_75t_$flavour
}

# patch lines
set channel [open $::env(ECO_PATCH)]
set lines [split [string trim [read $channel]] \n]
close $channel

# new registers first, since the cones read their outputs
set registers {}
foreach line $lines {
  if {[lindex $line 0] eq "register"} {
    lassign $line kind name master pins
    set inst [odb::dbInst_create $block [$db findMaster [scan_master $master]] [db_name $name]]
    [$inst findITerm D] connect [patch_net [dict get $pins D]]
    lappend registers [list $inst [dict get $pins CLK]]
  }
}

# cones
set added 0
foreach line $lines {
  if {[lindex $line 0] eq "cell"} {
    lassign $line kind name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $pins {
      [$inst findITerm $pin] connect [patch_net $reference]
    }
    incr added
  }
}

# changed registers and outputs take the new cones
set rewired {}
foreach line $lines {
  switch [lindex $line 0] {
    endpoint {
      lassign $line kind name pin reference
      set iterm [[$block findInst [db_name $name]] findITerm $pin]
      $iterm disconnect
      $iterm connect [patch_net $reference]
      lappend rewired $name/$pin
    }
    output {
      lassign $line kind port reference
      set driver [[[$block findBTerm $port] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "output $port has no port buffer"
      }
      set iterm [[$driver getInst] findITerm A]
      $iterm disconnect
      $iterm connect [patch_net $reference]
      lappend rewired $port
    }
  }
}
puts $record "registers added [llength $registers]"
puts $record "cells copied in $added"
puts $record "register inputs and outputs rewired [llength $rewired]"

# base cells left without a load
# A cell goes only once nothing reads any of its outputs, so logic that the changed cones
# shared with unchanged registers stays (E-2).
set removed {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $base $name] || [dict exists $unread $name] || [$master getType] ne "CORE"
        || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]] || [is_read $inst]} {
      continue
    }
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} ? [$iterm getNet] : [continue]}}]
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    set changed 1
  }
}
puts $record "base cells removed [llength $removed]"
foreach name [lsort $removed] {
  puts $record "  removed $name"
}

# first places: the mean of the placed pins on each new cell's nets, five rounds so that
# cells between new cells follow them
set new_insts [lmap inst [$block getInsts] {expr {[dict exists $base [$inst getName]] ? [continue] : $inst}}]
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
for {set round 0} {$round < 5} {incr round} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst || (![dict exists $base [$owner getName]] && ![dict exists $placed [$owner getName]])} {
          continue
        }
        lassign [pin_centre $other] px py
        incr x $px
        incr y $py
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] has no placed neighbour"
  }
}

# legal places, with every base cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Two sites of padding on each side keep the patch's cells at about half the sites of the
# area that they fill. With one site, release-1.5's first full route left 621 markers, most
# of them on M2 over the two multiplier patches and the register decode.
set_placement_padding -instances [lmap inst $new_insts {get_cells [$inst getName]}] -left 2 -right 2
detailed_placement -max_displacement $legal_window
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# clock leaves
# A new register joins the nearest leaf of its clock source's tree, the branch that its RTL
# neighbours share, among the leaves with fewer sinks than the limit. The tree's leaves hold
# up to 30 sinks, and the boost's data branch has only 18 free places for 24 new registers,
# so a leaf may take up to two more (E-7).
set leaf_limit 32
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential] && ![regexp {^ICG} [[$inst getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}
proc leaf_sinks {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}]]
}
proc leaf_distance {net inst} {
  lassign [pin_centre [$inst findITerm CLK]] x y
  set best 1e12
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lassign [pin_centre $iterm] px py
      set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
  }
  return $best
}

set scan_en_net {}
set neighbour [dict create]
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  lassign $entry inst source
  set root [patch_net $source]
  set best NULL
  set best_distance 1e12
  foreach leaf [tree_leaves $root] {
    if {[leaf_sinks $leaf] >= $leaf_limit} {
      continue
    }
    set distance [leaf_distance $leaf $inst]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of [$root getName] has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  puts $record [format "leaf %s takes %s, %d sinks, %.1f um away" [$best getName] [$inst getName] [leaf_sinks $best] [expr {$best_distance / 1000.0}]]

  # The nearest base register on that leaf is the new register's neighbour in the chain.
  set nearest NULL
  set nearest_distance 1e12
  foreach iterm [$best getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $base [$other getName]] && [$other findITerm SI] ne "NULL"} {
      lassign [pin_centre $iterm] px py
      lassign [pin_centre [$inst findITerm CLK]] x y
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
  }
  if {$nearest eq "NULL"} {
    error "leaf [$best getName] has no scan flop of the base"
  }
  dict set neighbour [$inst getName] [$nearest getName]
}

# scan chains
# A new register goes into its neighbour's chain just ahead of it, so the chain stays on one
# clock domain and in the order of its clock leaves (E-3). It takes the neighbour's scan
# input and scan enable, and its output feeds the neighbour's scan input.
set chains_file $::env(REPORTS_DIR)/scan_chains.txt
set channel [open $::env(ECO_CHAINS)]
set chains {}
foreach line [split [string trim [read $channel]] \n] {
  regexp {^chain (\d+) (\d+) (.*)$} $line -> index length names
  dict set chains $index $names
}
close $channel
dict for {name other} $neighbour {
  set inst [$block findInst $name]
  set next [$block findInst $other]
  set scan_in [$next findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $net
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block patch_net_[regsub -all {[^A-Za-z0-9_]} $name _]_QN]
    [$inst findITerm QN] connect $output
  }
  $scan_in connect $output
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set found 0
  dict for {index names} $chains {
    set position [lsearch -exact $names $other]
    if {$position >= 0} {
      dict set chains $index [linsert $names $position $name]
      set found 1
      break
    }
  }
  if {!$found} {
    error "$other is on no scan chain"
  }
  puts $record "chain of $other takes $name ahead of it"
}
set channel [open $chains_file w]
dict for {index names} $chains {
  puts $channel "chain $index [llength $names] [join [lmap name $names {string cat \{ $name \}}]]"
}
close $channel

# locked cells free again, and guides for every net whose pins changed
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
    dict set touched $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts $record "nets whose pins changed [dict size $touched]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_patch_congestion.rpt
close $record
write_db $::env(RESULTS_DIR)/5_4_patch.odb
