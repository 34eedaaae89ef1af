source $::env(FLOW_DIR)/libraries.tcl
set db [ord::get_db]

if {$::env(SCAN_STEP) eq "swap"} {
  read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]

  # scan flops in place of plain flops
  # scan_replace fails on ASAP7, so each flop is rebuilt under its own name with the scan
  # twin of its drive and flavour. Flops inside the reset and crossing synchronizers stay plain.
  set flops [lmap inst [$block getInsts] {
    expr {[regexp {^DFF[HL]QNx[123]_ASAP7_75t_} [[$inst getMaster] getName]] ? $inst : [continue]}
  }]

  # synchronizer stages
  # Synthesis names every stage after its own register inside the synchronizer module.
  set synchronizer [dict create]
  foreach inst $flops {
    if {[regexp {(^|[./])u_\w+_sync[./]} [$inst getName]]} {
      dict set synchronizer [$inst getName] 1
    }
  }

  set swapped 0
  set kept 0
  foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour
    set name [$inst getName]
    if {[dict exists $synchronizer $name]} {
      incr kept
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan flops $swapped, synchronizer flops kept plain $kept"

  write_db $::env(RESULTS_DIR)/2_2_scan_swap.odb
  exit
}

read_db $::env(RESULTS_DIR)/3_1_global_place.odb
set block [ord::get_db_block]

# clock domain of a register, by its clock pin's net back through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "no clock source reaches [[$iterm getInst] getName]"
    }
    set gate [$driver getInst]
    set next NULL
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
      }
    }
    if {$next eq "NULL"} {
      error "clock of [[$iterm getInst] getName] comes from [$gate getName]"
    }
    set net $next
  }
}

set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "[$inst getName] is clocked from $root"
  }
  dict lappend flops $root $inst
}

# chains by location
# clk takes chains 0 to 6 and hclk chain 7, as the constraints state. A domain's flops are
# cut into columns of equal count, and each chain runs north through the west half of its
# column and back south through the east half, so that it starts and ends near the south
# edge, where the scan pins are.
proc column_order {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[$inst getLocation]}]]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $north $south] {lindex $entry 0}]
}

proc chains {insts count} {
  set by_x [lmap entry [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[$inst getLocation]}]] {lindex $entry 0}]
  set total [llength $by_x]
  set found {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend found [column_order [lrange $by_x $first $last]]
  }
  return $found
}

set all_chains [concat [chains [dict get $flops clk] 7] [chains [dict get $flops hclk] 1]]

# stitching
# The scan flops have only QN, so each chain inverts at every stage, which the shift patterns
# allow for. Each scan port gets a buffer of its own at its pin, and each scan_out leaves its
# tie cell, and the port buffer that placement gave it, for the buffer after the chain's last
# flop.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc port_buffer {bterm input output} {
  set block [ord::get_db_block]
  set label [string trim [regsub -all {\W+} [$bterm getName] _] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${label}_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax] - 1000))}] [$core yMin]
  $buffer setPlacementStatus PLACED
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $all_chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
  port_buffer $scan_in $port_net $net
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
  $scan_out connect $port_net
  port_buffer $scan_out $net $port_net
  remove_unloaded $tie
  puts $report "chain $index [llength $chain] [lmap inst $chain {$inst getName}]"
  puts "chain $index: [llength $chain] flops"
  incr index
}
close $report

write_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
