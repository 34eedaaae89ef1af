source $::env(FLOW_DIR)/backend.tcl
read_db $::env(RESULTS_DIR)/3_3_place.odb
set_parasitic_models
set_dont_use $dont_use
estimate_parasitics -placement
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from
# their pin and capture registers. They are hung on the register tree once it is built.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  [$inst findITerm clk] disconnect
}

# clock tree
# BUFx12 throughout, with LVT for every buffer that the tree or its wire repair inserts. The
# builder balances each clock-gate branch against the free registers with delay buffers.
# Left to choose, the builder clustered about ten registers a leaf, and its 1,061 buffers
# drew 7.45 mW at SS on the workload, 27% of the block less its macros (release 1.3). Leaves
# of up to 30 registers within 60 um halve the buffers.
set other_flavours {*_ASAP7_75t_R *_ASAP7_75t_SL}
set_dont_use $other_flavours
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -repair_clock_nets -dont_use_dummy_load
unset_dont_use $other_flavours
set_dont_use $dont_use

# constraints again, with port budgets from the built tree's mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# registers by branch
# A branch is the free registers of a clock, or the registers behind one clock gate.
proc branch_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc registers_by_branch {} {
  set branches {}
  foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict lappend branches [branch_of $pin] $pin
    }
  }
  return $branches
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# clock-gate branches
# The builder balances the branches with its own delay model, which leaves some of them a
# buffer or two early or late against the timer, and legal placement moves them again. In
# each round, a branch more than half a buffer stage from the mean late arrival at SS of
# all core registers is moved: a late one up to the input of the buffer that drives its
# gate, an early one behind a new buffer ahead of its gate. Tree buffers left without load
# are removed.
proc balance_branches {} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 3} {incr round} {
    set branches [registers_by_branch]
    set core_pins [concat {*}[dict values [dict remove $branches hclk]]]
    set target [mean [lmap pin $core_pins {get_property $pin arrival_max_rise}]]
    set moved 0
    dict for {branch pins} $branches {
      set gate [$block findInst $branch]
      if {$gate eq "NULL"} {
        continue
      }
      set offset [expr {[mean [lmap pin $pins {get_property $pin arrival_max_rise}]] - $target}]
      set clock_pin [$gate findITerm CLK]
      set driver [[[$clock_pin getNet] getFirstOutput] getInst]
      set above [[$driver findITerm A] getNet]
      set stage [expr {[get_property [get_pins $branch/CLK] arrival_max_rise] - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
      if {$offset > $stage / 2 && [$above getFirstOutput] ne "NULL"} {
        $clock_pin disconnect
        $clock_pin connect $above
      } elseif {$offset < -$stage / 2} {
        # insert_buffer puts the new net in the load's module, and the SPEF then gave its
        # hierarchy twice (u_rd_1/u_capture_gate/u_rd_1/...), so the reader missed it. The
        # buffer and its net are made at the top level instead, under different names,
        # since a net named like an instance is missed too.
        set index 0
        while {[$block findInst clock_delay_$index] ne "NULL"} {
          incr index
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_delay_$index]
        set delayed [odb::dbNet_create $block clock_delayed_$index]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $delayed
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
      } else {
        continue
      }
      puts [format "round %d: %s %+.1f ps from the mean, stage %.1f ps" $round $branch $offset $stage]
      incr moved
    }

    set removed 1
    while {$removed} {
      set removed 0
      foreach inst [$block getInsts] {
        if {![regexp {^(.*[./])?(clkbuf|delaybuf|clock_delay|clock_split)} [$inst getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1} {
          set net_name [$output getName]
          delete_instance [get_cells [$inst getName]]
          delete_net [get_nets $net_name]
          incr removed
        }
      }
    }
    estimate_parasitics -placement
    if {!$moved} {
      break
    }
  }
}

balance_branches

# long clock leaves
# The builder leaves a few leaf nets with their registers spread over 100 um or more, and
# the far ones then miss the 60 ps clock slew limit at TT. Such a net is split in two along
# its longer side, and the second half gets a copy of the leaf buffer on the same input
# net, so the branch keeps its depth. Each buffer moves to the middle of its half.
proc centre {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

proc split_long_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach net [$block getNets] {
    set output [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    if {[llength $sinks] < 2 || [llength [lsearch -all -glob [lmap iterm $sinks {[[$iterm getInst] getMaster] getName}] BUF*]]} {
      continue
    }
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # A leaf buffer far from a compact group of sinks moves to their middle, so that the
    # long wire is driven from the level above, where it loads no register.
    lassign [$driver getLocation] driver_x driver_y
    lassign [centre $sinks] centre_x centre_y
    set reach [expr {abs($driver_x - $centre_x) + abs($driver_y - $centre_y)}]
    if {($width + $height) < $limit * $dbu && $reach >= $limit * $dbu / 2} {
      $driver setLocation $centre_x $centre_y
      puts [format "%s: leaf buffer moved %.1f um to the middle of its %d sinks" [$net getName] \
        [expr {double($reach) / $dbu}] [llength $sinks]]
      continue
    }
    if {($width + $height) < $limit * $dbu} {
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered [lsort -integer -command [list apply {{axis a b} {
      expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $sinks]
    set half [expr {[llength $ordered] / 2}]
    set first [lrange $ordered 0 [expr {$half - 1}]]
    set second [lrange $ordered $half end]

    while {[$block findInst clock_split_$index] ne "NULL"} {
      incr index
    }
    set name clock_split_$index
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set copy_net [odb::dbNet_create $block clock_half_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[centre $second]
    $copy setPlacementStatus PLACED
    $driver setLocation {*}[centre $first]
    puts [format "%s split: %d sinks over %.1f um, %d moved to %s" [$net getName] [llength $sinks] \
      [expr {double($width + $height) / $dbu}] [llength $second] $name]
  }
}

split_long_leaves 80
estimate_parasitics -placement

# legal placement of the tree, and the branches once more
detailed_placement
estimate_parasitics -placement
balance_branches
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# output skid registers up to two tree levels earlier
# The stream outputs' ready inputs reach the output skid registers within one cycle, and
# the free-register branch carries the delay buffers that balance it against the gated
# branches, so those paths are the block's worst. The lowest tree buffer above all output
# skid registers is moved up when they are most of its sinks, two levels or else one, as
# far as every register below it stays within 36 ps of the mean late arrival of the core
# registers at SS. These are port registers, which sign-off holds within 44.45 ps of that
# mean (5% of the period). Routed parasitics put the earliest of them 3.8 ps further out
# than this estimate in release-1.1, where a move of two levels failed that limit by 0.36 ps.
proc tree_chain {pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}
set skid_patterns {u_out.* m0_axis_* m1_axis_* output_count_*}
set skid_pins {}
set free_pins [dict get [registers_by_branch] clk]
foreach pin $free_pins {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  foreach pattern $skid_patterns {
    if {[string match $pattern $name]} {
      lappend skid_pins $pin
      break
    }
  }
}
set chains [lmap pin $skid_pins {tree_chain $pin}]
set common [lindex $chains 0]
foreach chain $chains {
  set length 0
  while {$length < [llength $common] && $length < [llength $chain] && [lindex $common $length] eq [lindex $chain $length]} {
    incr length
  }
  set common [lrange $common 0 [expr {$length - 1}]]
}
set lowest [lindex $common end]
set below_pins [lmap pin $free_pins {expr {$lowest in [tree_chain $pin] ? $pin : [continue]}}]
puts [format "output skid registers %d, lowest common tree buffer %s with %d free registers below, %d levels from the root" \
  [llength $skid_pins] [$lowest getName] [llength $below_pins] [llength $common]]
if {[llength $common] >= 3 && [llength $skid_pins] >= 0.8 * [llength $below_pins]} {
  set input [$lowest findITerm A]
  set original [$input getNet]
  set lead_limit 36
  foreach level {2 1 0} {
    $input disconnect
    if {$level == 0} {
      $input connect $original
      puts "[$lowest getName] left in place"
      break
    }
    set above [[[lindex $common end-$level] findITerm A] getNet]
    $input connect $above
    estimate_parasitics -placement
    set core_pins [concat {*}[dict values [dict remove [registers_by_branch] hclk]]]
    set target [mean [lmap pin $core_pins {get_property $pin arrival_max_rise}]]
    set earliest [tcl::mathfunc::min {*}[lmap pin $below_pins {get_property $pin arrival_max_rise}]]
    set lead [expr {$target - $earliest}]
    puts [format "%s driven from %s, %d levels up: earliest register below %.1f ps before the mean" \
      [$lowest getName] [$above getName] $level $lead]
    if {$lead <= $lead_limit} {
      break
    }
  }
  estimate_parasitics -placement
}

# port register leaves
# Sign-off holds every register on a port path within 44.45 ps of the mean late arrival of
# the core registers at SS. The input registers' leaf buffers stood up to 30 ps of wire away
# from their driver, a trunk buffer that feeds a dozen leaves across the block, and reached
# 51 ps after the mean once routed. Free-branch leaves whose port registers are late get a
# copy of their driver of their own, placed in their middle on the driver's input net.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} {
      continue
    }
    set direction [$bterm getIoType]
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
      set todo [lassign $todo net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$iterm getIoType] ne $direction} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && [$other getIoType] ne $direction && [$other_net getSigType] eq "SIGNAL"} {
            lappend todo $other_net
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc port_offsets {port_pins target} {
  set offsets {}
  foreach pin $port_pins {
    dict set offsets $pin [expr {[get_property $pin arrival_max_rise] - $target}]
  }
  return $offsets
}

# Tree edits below move only clock pins, so the port registers are found once.
set core_pins [concat {*}[dict values [dict remove [registers_by_branch] hclk]]]
set target [mean [lmap pin $core_pins {get_property $pin arrival_max_rise}]]
set port_pins {}
foreach name [port_registers] {
  set pin [get_pins -quiet $name/CLK]
  if {$pin ne "" && $pin in $core_pins} {
    lappend port_pins $pin
  }
}
set offsets [port_offsets $port_pins $target]
set late_offset 15
set late_limit 25
set late_leaves {}
dict for {pin offset} $offsets {
  set leaf [[sta::sta_to_db_pin $pin] getNet]
  if {$offset > $late_offset && [branch_of $pin] eq "clk"} {
    set worst [expr {[dict exists $late_leaves $leaf] ? max([dict get $late_leaves $leaf], $offset) : $offset}]
    dict set late_leaves $leaf $worst
  }
}

# A driver with a leaf over 25 ps takes all its leaves over 15 ps into the copy, since the
# copy's load on the trunk makes the driver's other leaves later.
set groups {}
set latest {}
dict for {leaf worst} $late_leaves {
  set buffer [[$leaf getFirstOutput] getInst]
  set driver [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    dict lappend groups $driver $buffer
    dict set latest $driver [expr {[dict exists $latest $driver] ? max([dict get $latest $driver], $worst) : $worst}]
  }
  puts [format "%s: port registers %.1f ps late, input %.1f ps after its driver's output" [$leaf getName] $worst \
    [expr {[get_property [get_pins [$buffer getName]/A] arrival_max_rise] - [get_property [get_pins [$driver getName]/Y] arrival_max_rise]}]]
}
set groups [dict filter $groups script {driver buffers} {expr {[dict get $latest $driver] > $late_limit}}]
set index 0
dict for {driver buffers} $groups {
  while {[$block findInst clock_port_$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$driver getMaster] clock_port_$index]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set net [odb::dbNet_create $block clock_port_net_$index]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
  }
  $copy setLocation {*}[centre [lmap buffer $buffers {$buffer findITerm A}]]
  $copy setPlacementStatus PLACED

  # The copy's own input wire is long too, so it climbs the trunk until the leaves' port
  # registers are within 25 ps of the mean.
  set leaves [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
  set source [[$driver findITerm A] getNet]
  for {set level 0} {$level < 3} {incr level} {
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect $source
    estimate_parasitics -placement
    set group [dict values [dict filter [port_offsets $port_pins $target] script {pin offset} {
      expr {[[sta::sta_to_db_pin $pin] getNet] in $leaves}
    }]]
    set latest [tcl::mathfunc::max {*}$group]
    puts [format "clock_port_%d: copy of %s for %d leaf buffers on %s, port registers from %+.1f to %+.1f ps" $index \
      [$driver getName] [llength $buffers] [$source getName] [tcl::mathfunc::min {*}$group] $latest]
    set above [[$source getFirstOutput] getInst]
    if {$latest <= $late_limit || ![string match BUF* [[$above getMaster] getName]]} {
      break
    }
    set source [[$above findITerm A] getNet]
  }
}
estimate_parasitics -placement
set offsets [dict values [port_offsets $port_pins $target]]
puts [format "port registers %d, from %+.1f to %+.1f ps about the mean" [llength $offsets] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# SRAM clocks on the register tree
# Each macro gets a clock buffer of its own. Its tap is found by walking up the register
# tree from the clock input of the macro's pin gate, one buffer at a time, and the buffer
# stands beside the tap's driver, so that the long wire to the macro loads the new buffer
# and not the tree. The fakeram inputs need 50 ps of hold, so a macro clocked with its pin
# registers takes about five hold buffers on every input, while one clocked too early loses
# hold from its read data to the capture registers. The level with the least hold deficit,
# summed over all the macro's pins below the repair's 10 ps margin, is kept, since that sum
# follows the number of hold buffers that the repair will add. The macros are tapped after
# the last balancing of the branches. Release 1.3 tapped them before it, balancing then moved
# the pixel-stack pin gates a stage up, and those macros, clocked 17 ps after their pin
# registers at FF, took 1,706 hold buffers on their inputs, three on nearly every one.
proc worst_pin_slack {inst direction side} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == $direction"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc hold_deficit {inst margin} {
  set deficit 0.0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $margin} {
      set deficit [expr {$deficit + $margin - $slack}]
    }
  }
  return $deficit
}

proc tap_macro {buffer net} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
}

set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set taps {}
foreach inst $macros {
  set bank [regsub {\.u_macro$} [$inst getName] {}]
  set buffer [odb::dbInst_create $block $buffer_master $bank.macro_clock_buffer]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $bank.macro_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net

  # candidate taps, from the pin gate's clock net up the tree's buffers
  set gate [$block findInst $bank.u_pin_gate.u_cell]
  set tap [[$gate findITerm CLK] getNet]
  set chain [list $tap]
  while {1} {
    set driver [[$tap getFirstOutput] getInst]
    set above [[$driver findITerm A] getNet]
    if {![string match BUF* [[$driver getMaster] getName]] || [$above getFirstOutput] eq "NULL"} {
      break
    }
    set tap $above
    lappend chain $tap
  }
  dict set taps $inst [list $buffer $chain]
}

set best {}
set deepest [tcl::mathfunc::max {*}[lmap {inst entry} $taps {llength [lindex $entry 1]}]]
for {set level 0} {$level < min($deepest, 6)} {incr level} {
  dict for {inst entry} $taps {
    lassign $entry buffer chain
    tap_macro $buffer [lindex $chain [expr {min($level, [llength $chain] - 1)}]]
  }
  estimate_parasitics -placement
  dict for {inst entry} $taps {
    set hold [expr {min([worst_pin_slack $inst input min], [worst_pin_slack $inst output min])}]
    set deficit [hold_deficit $inst 10]
    set setup [expr {min([worst_pin_slack $inst input max], [worst_pin_slack $inst output max])}]
    puts [format "%s tap level %d: worst hold %.1f ps, hold deficit %.0f ps, worst setup %.1f ps" [$inst getName] \
      $level $hold $deficit $setup]
    if {$setup > 100 && (![dict exists $best $inst] || $deficit < [lindex [dict get $best $inst] 1])} {
      dict set best $inst [list $level $deficit]
    }
  }
}

dict for {inst entry} $taps {
  lassign $entry buffer chain
  set level [expr {[dict exists $best $inst] ? [lindex [dict get $best $inst] 0] : 0}]
  set tap [lindex $chain [expr {min($level, [llength $chain] - 1)}]]
  tap_macro $buffer $tap
  puts "[$inst getName] clocked from [$tap getName], $level levels above its pin gate"
}
estimate_parasitics -placement

# pin registers a stage later
# A macro far from the tree's trunk is clocked late by its own wire, so a higher tap does not
# bring it earlier: the pixel-stack macros kept a deficit of one hold buffer on nearly every
# input at their best tap. Their pin gate then gets a buffer ahead of it, which delays the pin
# registers and leaves the macro on its tap, and a second one while the deficit stays above
# 1,000 ps. A buffer stays where it lowers the hold deficit of the macro and of every register
# of its bank together.
proc bank_deficit {inst margin} {
  set bank [regsub {\.u_macro$} [$inst getName] {}]
  set deficit [hold_deficit $inst $margin]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" $bank.*] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $margin} {
      set deficit [expr {$deficit + $margin - $slack}]
    }
  }
  return $deficit
}

set pin_delay_limit 1000
dict for {inst entry} $taps {
  if {![dict exists $best $inst] || [lindex [dict get $best $inst] 1] < $pin_delay_limit} {
    continue
  }
  set bank [regsub {\.u_macro$} [$inst getName] {}]
  set gate [$block findInst $bank.u_pin_gate.u_cell]
  set clock_pin [$gate findITerm CLK]
  for {set stage 0} {$stage < 2} {incr stage} {
    set before [bank_deficit $inst 10]
    if {$before < $pin_delay_limit} {
      break
    }
    set original [$clock_pin getNet]
    set delay [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] $bank.clock_pin_delay_$stage]
    set delayed [odb::dbNet_create $block $bank.clock_pin_delayed_$stage]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $original
    [$delay findITerm Y] connect $delayed
    $clock_pin disconnect
    $clock_pin connect $delayed
    $delay setLocation {*}[$gate getLocation]
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set after [bank_deficit $inst 10]
    puts [format "%s: pin gate %d stages later, bank hold deficit %.0f ps to %.0f ps" $bank [expr {$stage + 1}] $before $after]
    if {$after >= $before} {
      $clock_pin disconnect
      $clock_pin connect $original
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      puts "$bank: last pin gate stage taken back"
      break
    }
  }
}
detailed_placement
estimate_parasitics -placement

# scan chains by clock leaf
# Shift paths run from each scan flop's QN to the next one's SI, and release 1.3 carried
# 5,421 hold buffers on them, 72% of all its hold buffers, most on hops between flops of
# different clock branches or leaves. Each chain keeps its flops, ends and domain, and is
# ordered again so that the flops of one leaf follow each other: leaves in the order of
# their flops' mean position in the chain as stitched, which follows location, and each
# leaf's flops in their stitched order.
proc chain_source {flop} {
  set net [[$flop findITerm SI] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "SI of [$flop getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {[regexp {^scan_in_\d+_buffer$} [$inst getName]]} {
      return [list port $net]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set following {}
set heads {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [chain_source $inst] kind source
    if {$kind eq "flop"} {
      dict set following [$source getName] $inst
    } else {
      dict set heads $inst $source
    }
  }
}

set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain_lines {}
set hops_before 0
set hops_after 0
dict for {head head_net} $heads {
  regexp {^scan_in_(\d+)_buffer$} [[[$head_net getFirstOutput] getInst] getName] -> index
  set chain [list $head]
  while {[dict exists $following [[lindex $chain end] getName]]} {
    lappend chain [dict get $following [[lindex $chain end] getName]]
  }
  # The scan_out buffer can sit behind repair buffers on the tail's long wire. It is joined
  # to the new tail directly, and the repair buffers are removed with the other unloaded ones.
  set out_buffer [$block findInst scan_out_${index}_buffer]
  if {$out_buffer eq "NULL"} {
    error "chain $index has no scan_out_${index}_buffer"
  }
  set tail [[[[$out_buffer findITerm A] getNet] getFirstOutput] getInst]
  while {[string match BUF* [[$tail getMaster] getName]]} {
    set tail [[[[$tail findITerm A] getNet] getFirstOutput] getInst]
  }
  if {$tail ne [lindex $chain end]} {
    error "chain $index does not end at scan_out_${index}_buffer"
  }

  # leaves by mean position
  set positions {}
  set leaf_of {}
  set position 0
  foreach flop $chain {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend positions $leaf $position
    dict set leaf_of $flop $leaf
    incr position
  }
  set leaves [lsort -real -index 1 [lmap {leaf list} $positions {list $leaf [mean $list]}]]
  set ordered {}
  foreach entry $leaves {
    foreach position [dict get $positions [lindex $entry 0]] {
      lappend ordered [lindex $chain $position]
    }
  }
  for {set i 1} {$i < [llength $chain]} {incr i} {
    incr hops_before [expr {[dict get $leaf_of [lindex $chain $i]] ne [dict get $leaf_of [lindex $chain $i-1]]}]
    incr hops_after [expr {[dict get $leaf_of [lindex $ordered $i]] ne [dict get $leaf_of [lindex $ordered $i-1]]}]
  }

  # stitching again
  set net $head_net
  foreach flop $ordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $net
  dict set chain_lines $index "chain $index [llength $ordered] [lmap flop $ordered {$flop getName}]"
}
foreach index [lsort -integer [dict keys $chain_lines]] {
  puts $chain_report [dict get $chain_lines $index]
}
close $chain_report
puts "scan chains [dict size $heads]: hops between leaves $hops_before as stitched, $hops_after by leaf"

# buffers left without load on the old shift paths
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [$inst findITerm Y] eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 && [$output getSigType] eq "SIGNAL"} {
      puts "[$inst getName] left without load, removed"
      set net_name [$output getName]
      delete_instance [get_cells [$inst getName]]
      delete_net [get_nets $net_name]
      incr removed
    }
  }
}
estimate_parasitics -placement

# timing repair at SS and FF
# Setup is repaired to a small margin, since global routing moves it by a few ps either way.
# Hold keeps a margin at every corner, for the parasitics that the router adds and for the
# few ps that flat timing at the top level loses against the block alone.
repair_timing -setup -setup_margin 10 -repair_tns 100

# rebuffer chains
# Setup repair can string buffers in series on a register output. On release-1.2's
# placement it put 27 BUFx2 rebuffer cells, each driving only the next, between
# u_box_pixel.odd_bank_q[0] and one of its mux inputs, about 550 ps, and that path failed
# setup once hold repair and legalization had run. A rebuffer cell whose only load is
# another rebuffer cell is such a link. The links are removed and setup is repaired again
# without new buffers. remove_buffers strips every buffer when its list matches nothing,
# so the list is checked first.
set links {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
    }]
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      lappend links [$inst getName]
    }
  }
}
puts "rebuffer chain links: [llength $links]"
if {[llength $links]} {
  set link_cells [get_cells $links]
  if {[llength $link_cells] != [llength $links]} {
    error "rebuffer chain links: [llength $links] names matched [llength $link_cells] cells"
  }
  remove_buffers {*}$link_cells
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts

# clock tree reports
# Arrivals are the derated late ones at SS and early ones at FF.
proc arrival_summary {pins} {
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  return [format "%6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f" \
    [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [mean $early] [tcl::mathfunc::max {*}$early]]
}

set report [open $::env(REPORTS_DIR)/4_cts_clock.rpt w]
puts $report "clock arrival in ps: late at SS (min mean max), early at FF (min mean max)\n"
set branches [registers_by_branch]
foreach branch [lsort [dict keys $branches]] {
  set pins [dict get $branches $branch]
  puts $report [format "%-36s %5d  %s" $branch [llength $pins] [arrival_summary $pins]]
}
set core_pins [concat {*}[dict values [dict remove $branches hclk]]]
puts $report [format "\n%-36s %5d  %s" "clk registers" [llength $core_pins] [arrival_summary $core_pins]]

puts $report "\nSRAMs against their pin and capture registers, and the worst slack at their pins"
foreach inst $macros {
  set bank [regsub {\.u_macro$} [$inst getName] {}]
  puts $report [format "%-10s clock      %s" $bank [arrival_summary [get_pins [$inst getName]/clk]]]
  puts $report [format "%-10s pin regs   %s" $bank [arrival_summary [dict get $branches $bank.u_pin_gate.u_cell]]]
  puts $report [format "%-10s capture    %s" $bank [arrival_summary [dict get $branches $bank.u_capture_gate.u_cell]]]
  puts $report [format "%-10s inputs hold %.1f setup %.1f, read data hold %.1f setup %.1f" $bank \
    [worst_pin_slack $inst input min] [worst_pin_slack $inst input max] \
    [worst_pin_slack $inst output min] [worst_pin_slack $inst output max]]
}
close $report
report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.rpt
report_clock_skew -scenes slow > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_clock_skew -scenes fast >> $::env(REPORTS_DIR)/4_cts_skew.rpt
report_clock_latency -scenes slow >> $::env(REPORTS_DIR)/4_cts_skew.rpt
report_clock_latency -scenes fast >> $::env(REPORTS_DIR)/4_cts_skew.rpt

write_db $::env(RESULTS_DIR)/4_1_cts.odb
