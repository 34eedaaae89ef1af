set corners slow
set project [file dirname [file dirname [file normalize [info script]]]]

# inputs
foreach {variable what} {
  CENSUS_DB "the database"
  CENSUS_SPEF "the SS parasitics of that database"
  CENSUS_SIGNOFF "sign-off's result folder of the level, with report.json and power/instances.tsv"
  CENSUS_OUT "the output file"
} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "census: $variable must name $what"
  }
}
set database $::env(CENSUS_DB)
set spef $::env(CENSUS_SPEF)
set report_file $::env(CENSUS_SIGNOFF)/report.json
set power_file $::env(CENSUS_SIGNOFF)/power/instances.tsv
set constraints $project/constraints/dbe_func.sdc
foreach file [list $database $spef $report_file $power_file $constraints] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "census: missing input $file"
  }
}

# sign-off's power groups
package require json
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
if {![dict exists $report figures]} {
  error "census: $report_file has no figures"
}
set figures [dict get $report figures]
set signoff_groups {
  clock_power_mw "clock network"
  sequential_power_mw "sequential"
  combinational_power_mw "combinational"
  macro_power_mw "macros"
  leakage_power_mw "leakage, within the groups above"
  power_mw "total"
}
foreach {key label} $signoff_groups {
  if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
    error "census: $report_file has no figure $key"
  }
}

# timing at SS, as flow/timing.tcl reads a routed database
# libraries.tcl sets the thread count from THREADS, so it is given the command line's.
set ::env(THREADS) [sta::thread_count]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source $project/flow/libraries.tcl
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "census: $database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints

# clk and hclk share no period, which the timer otherwise reports at every path search
suppress_message STA 1010

# parasitics cover every loaded net
# Only drivers without loads (unused SRAM bits, unread inputs) may lack parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [$block findBTerm $name]
  if {$driver eq "NULL"} {
    set driver [$block findITerm $name]
  }
  if {$driver eq "NULL"} {
    error "census: the timer reports $name, which $database lacks"
  }
  set net [$driver getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set outputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
  if {[llength $loads] || [llength $outputs]} {
    incr unannotated
  }
}
if {$unannotated} {
  error "census: $unannotated loaded drivers of $database have no parasitics in $spef"
}

# cells of the database
proc passes_through {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_hold_buffer {inst} {
  return [regexp {(^|[./])(hold\d+|eco_hold_buffer_\d+|reset_removal_\d+)$} [$inst getName]]
}

proc is_filler {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set hold_buffers {}
set tree_buffers {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $inst]}]
  if {[is_hold_buffer $inst]} {
    lappend hold_buffers $inst
  } elseif {![$master isSequential]} {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      dict set tree_buffers [$inst getName] $inst
    }
  }
}

# hold buffer paths
# A chain is followed through buffers and inverters, since the scan flops drive only QN. A
# start or end is a port, an SRAM pin, a register or clock-gate pin, or a logic pin, where
# the timer's worst hold path through the buffer at SS gives the start and end instead.
proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[string match fakeram* [$master getName]]} {
    return sram
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

proc chain_start {inst} {
  while {1} {
    set input [signal_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return [list port [lindex [$net getBTerms] 0]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![passes_through $inst]} {
      return [list [pin_kind $driver] $driver]
    }
  }
}

proc chain_ends {inst} {
  set ends {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[passes_through $load]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend ends [list [pin_kind $iterm] $iterm]
      }
    }
  }
  return $ends
}

proc timed_point {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return [list port [[ord::get_db_block] findBTerm [get_full_name $pin]]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return [list [pin_kind $iterm] $iterm]
}

proc timed_pairs {inst} {
  set pairs {}
  set paths [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A] \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    lappend pairs [list [timed_point [get_property $path startpoint]] [timed_point [get_property $path endpoint]]]
  }
  return $pairs
}

# A branch is the free registers of a clock, or the registers behind one clock gate, as in
# the clock tree stage.
set branch_cache {}
proc branch_of {inst} {
  set name [$inst getName]
  if {[dict exists $::branch_cache $name]} {
    return [dict get $::branch_cache $name]
  }
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      dict set ::branch_cache $name [$driver getName]
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  set branch [[lindex [$net getBTerms] 0] getName]
  dict set ::branch_cache $name $branch
  return $branch
}

set classes {
  "SRAM inputs"
  "SRAM read data into capture registers"
  "scan shift paths"
  "paths between gate branches"
  "port paths"
  "other"
}

proc path_class {start end} {
  lassign $start start_kind start_object
  lassign $end end_kind end_object
  if {$end_kind eq "sram"} {
    return 0
  }
  if {$start_kind eq "sram"} {
    return 1
  }
  if {$end_kind eq "register" && [[$end_object getMTerm] getName] eq "SI"} {
    if {$start_kind eq "register" && [string match SDF* [[[$start_object getInst] getMaster] getName]]} {
      return 2
    }
    if {$start_kind eq "port" && [string match scan_in* [$start_object getName]]} {
      return 2
    }
  }
  if {$start_kind eq "register" && $end_kind eq "register" && \
      [branch_of [$start_object getInst]] ne [branch_of [$end_object getInst]]} {
    return 3
  }
  if {$start_kind eq "port" || $end_kind eq "port"} {
    return 4
  }
  return 5
}

proc arrival {pin side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}]
}

set buffer_class {}
set unclassified {}
set timed_buffers 0
set branch_pairs {}
set scan_hops {}
set sram_buffers {}
set chain_pins {}
foreach inst $hold_buffers {
  set start [chain_start $inst]
  set ends [chain_ends $inst]
  set pairs {}
  set needs_timer [expr {![llength $start] || [lindex $start 0] eq "logic"}]
  foreach end $ends {
    dict set chain_pins [lindex $end 1] $end
    if {[lindex $end 0] eq "logic"} {
      set needs_timer 1
    } elseif {[llength $start] && [lindex $start 0] ne "logic"} {
      lappend pairs [list $start $end]
    }
  }
  if {$needs_timer} {
    incr timed_buffers
    lappend pairs {*}[timed_pairs $inst]
  }
  if {![llength $pairs]} {
    lappend unclassified [$inst getName]
    continue
  }

  set best 6
  foreach pair $pairs {
    set class [path_class {*}$pair]
    if {$class < $best} {
      set best $class
      set best_pair $pair
    }
  }
  dict set buffer_class [$inst getName] $best

  # where the first path of that class sits
  lassign $best_pair start end
  switch $best {
    0 {
      dict incr sram_buffers "[[[lindex $end 1] getInst] getName] inputs"
    }
    1 {
      dict incr sram_buffers "[[[lindex $start 1] getInst] getName] read"
    }
    2 {
      set hop "from a scan input port"
      if {[lindex $start 0] eq "register"} {
        set hop [expr {[branch_of [[lindex $start 1] getInst]] eq [branch_of [[lindex $end 1] getInst]] ? "within a branch" : "between branches"}]
      }
      dict incr scan_hops $hop
    }
    3 {
      dict incr branch_pairs "[branch_of [[lindex $start 1] getInst]] to [branch_of [[lindex $end 1] getInst]]"
    }
  }
}
if {[llength $unclassified]} {
  error "census: [llength $unclassified] hold buffers could not be classified, [lrange $unclassified 0 9]"
}

# hold buffers in series ahead of each pin
# A chain is classed by its own start and pin, or where either is a logic pin, by the hold
# buffer nearest its pin. Delays are the early ones at SS with the 5% derate.
set buffer_delay {}
foreach inst $hold_buffers {
  set input [arrival [$inst getName]/A min]
  set output [arrival [$inst getName]/Y min]
  if {$input ne "" && $output ne ""} {
    dict set buffer_delay [$inst getName] [expr {$output - $input}]
  }
}
set chains {}
dict for {object end} $chain_pins {
  set net [$object getNet]
  set chain {}
  set start {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set start [list port [lindex [$net getBTerms] 0]]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![passes_through $inst]} {
      set start [list [pin_kind $driver] $driver]
      break
    }
    if {[is_hold_buffer $inst]} {
      lappend chain [$inst getName]
    }
    set net [[signal_input $inst] getNet]
  }
  if {![llength $chain]} {
    continue
  }
  if {[llength $start] && [lindex $start 0] ne "logic" && [lindex $end 0] ne "logic"} {
    set class [path_class $start $end]
  } else {
    set class [dict get $buffer_class [lindex $chain 0]]
  }
  set delays [lmap name $chain {expr {[dict exists $buffer_delay $name] ? [dict get $buffer_delay $name] : [continue]}}]
  set delay [expr {[llength $delays] == [llength $chain] ? [tcl::mathop::+ {*}$delays] : ""}]
  dict lappend chains $class [list [llength $chain] $delay]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
}

proc maximum {values} {
  return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0}]
}

# hold buffers by class
set lines {}
set command "CENSUS_DB=$database CENSUS_SPEF=$spef CENSUS_SIGNOFF=$::env(CENSUS_SIGNOFF) CENSUS_OUT=$::env(CENSUS_OUT) openroad -no_init -no_splash -exit -threads [sta::thread_count] scripts/census.tcl"
lappend lines "Census of $database, written by: $command"
lappend lines ""
lappend lines "Hold buffers by path class"
lappend lines ""
lappend lines [format "%-40s %7s %9s %7s %13s %21s" class buffers "area um2" chains "buffers each" "delay each, SS ps"]
lappend lines [format "%-40s %7s %9s %7s %6s %6s %10s %10s" "" "" "" "" mean max mean max]
set hold_area 0.0
for {set class 0} {$class < [llength $classes]} {incr class} {
  set names [dict keys [dict filter $buffer_class value $class]]
  set area [tcl::mathop::+ 0.0 {*}[lmap name $names {area_of [$block findInst $name]}]]
  set hold_area [expr {$hold_area + $area}]
  set entries [expr {[dict exists $chains $class] ? [dict get $chains $class] : {}}]
  set lengths [lmap entry $entries {lindex $entry 0}]
  set delays [lmap entry $entries {expr {[lindex $entry 1] eq "" ? [continue] : [lindex $entry 1]}}]
  lappend lines [format "%-40s %7d %9.1f %7d %6.2f %6d %10.1f %10.1f" [lindex $classes $class] [llength $names] $area \
    [llength $entries] [mean $lengths] [maximum $lengths] [mean $delays] [maximum $delays]]
}
lappend lines [format "%-40s %7d %9.1f" "all hold buffers" [llength $hold_buffers] $hold_area]
lappend lines ""
set kinds {}
foreach inst $hold_buffers {
  dict incr kinds [regsub {\d+$} [regsub {^.*[./]} [$inst getName] {}] {<N>}]
}
lappend lines "Hold buffers by name: [join [lmap {kind count} $kinds {string cat "$kind $count"}] {, }]."
lappend lines [format "Standard-cell area less macros, fill, tap and decap: %.1f um2, of which hold buffers %.1f um2 (%.1f%%)." \
  $cell_area $hold_area [expr {100.0 * $hold_area / $cell_area}]]
if {[dict exists $figures cell_area_um2]} {
  lappend lines [format "Sign-off's cell area of the same database: %.1f um2." [dict get $figures cell_area_um2]]
}
lappend lines "A buffer is followed forward through buffers and inverters to its endpoints and back to its"
lappend lines "start, and each start and endpoint pair is classed. A buffer that serves several classes"
lappend lines "counts once, in the first class of the table's order. Where logic lies between the buffer"
lappend lines "and a register or port, the worst hold path through the buffer at SS names the start and"
lappend lines "endpoint ($timed_buffers buffers). A chain is the hold buffers in series ahead of one pin,"
lappend lines "classed by its own path."
lappend lines ""

lappend lines [format "%-44s %7s" "scan shift paths" buffers]
foreach hop {"between branches" "within a branch" "from a scan input port"} {
  lappend lines [format "%-44s %7d" $hop [expr {[dict exists $scan_hops $hop] ? [dict get $scan_hops $hop] : 0}]]
}
lappend lines ""
lappend lines [format "%-70s %7s" "paths between gate branches, launch to capture" buffers]
set ranked [lsort -stride 2 -index 1 -integer -decreasing $branch_pairs]
foreach {pair count} [lrange $ranked 0 19] {
  lappend lines [format "%-70s %7d" $pair $count]
}
if {[dict size $branch_pairs] > 10} {
  lappend lines [format "%-70s %7d" "[expr {[dict size $branch_pairs] - 10}] other branch pairs" \
    [tcl::mathop::+ 0 {*}[lmap {pair count} [lrange $ranked 20 end] {set count}]]]
}
lappend lines ""

# power by group
set power_groups {
  "clock tree buffers"
  "clock gates"
  "registers"
  "hold buffers"
  "other repair buffers"
  "other logic"
  "macros"
  "fill, tap and decap"
}
proc power_group {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "macros"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gates"
  }
  if {[$master isSequential]} {
    return "registers"
  }
  if {[is_filler $master]} {
    return "fill, tap and decap"
  }
  if {[is_hold_buffer $inst]} {
    return "hold buffers"
  }
  if {[dict exists $::tree_buffers [$inst getName]]} {
    return "clock tree buffers"
  }
  if {[regexp {^(place|load_slew|wire|rebuffer|clone|split|input|output|max_cap|fanout)\d+$} [$inst getName]] || \
      [regexp {^(test_mode_buffer\d*|scan_(in|out)_\d+_buffer)$} [$inst getName]]} {
    return "other repair buffers"
  }
  return "other logic"
}

set channel [open $power_file]
set header [split [gets $channel] \t]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
  close $channel
  error "census: $power_file has the columns $header"
}
set split {}
set rows 0
set strangers {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    lappend strangers $name
    continue
  }
  incr rows
  set group [power_group $inst]
  set area [expr {[[$inst getMaster] isBlock] || [is_filler [$inst getMaster]] ? 0.0 : [area_of $inst]}]
  foreach field {count area internal switching leakage total} value [list 1 $area $internal $switching $leakage $total] {
    dict set split $group $field [expr {([dict exists $split $group $field] ? [dict get $split $group $field] : 0) + $value}]
  }
}
close $channel
if {[llength $strangers] || $rows != [llength [$block getInsts]]} {
  error "census: $power_file has $rows instances of the database's [llength [$block getInsts]] and [llength $strangers] that it lacks"
}

lappend lines "Power at SS on the workload, sign-off's groups (report.json)"
lappend lines ""
lappend lines [format "%-36s %9s" group mW]
foreach {key label} $signoff_groups {
  lappend lines [format "%-36s %9.3f" $label [dict get $figures $key]]
}
lappend lines ""
set instance_total [tcl::mathop::+ 0.0 {*}[lmap group $power_groups {expr {[dict exists $split $group] ? [dict get $split $group total] : 0}}]]
lappend lines "Power at SS on the workload by cell group, the sum of sign-off's instance power (instances.tsv)"
lappend lines ""
lappend lines [format "%-24s %9s %9s %11s %11s %11s %11s %7s" group instances "area um2" "internal mW" "switching mW" "leakage mW" "total mW" share]
foreach group $power_groups {
  if {![dict exists $split $group]} {
    lappend lines [format "%-24s %9d %9.1f %11.3f %11.3f %11.3f %11.3f %6.1f%%" $group 0 0 0 0 0 0 0]
    continue
  }
  set row [dict get $split $group]
  lappend lines [format "%-24s %9d %9.1f %11.3f %11.3f %11.3f %11.3f %6.1f%%" $group [dict get $row count] [dict get $row area] \
    [expr {1e3 * [dict get $row internal]}] [expr {1e3 * [dict get $row switching]}] \
    [expr {1e3 * [dict get $row leakage]}] [expr {1e3 * [dict get $row total]}] \
    [expr {100.0 * [dict get $row total] / $instance_total}]]
}
lappend lines [format "%-24s %9d %9.1f %11s %11s %11s %11.3f" "all instances" $rows $cell_area "" "" "" [expr {1e3 * $instance_total}]]
lappend lines ""
proc group_total {names} {
  return [expr {1e3 * [tcl::mathop::+ 0.0 {*}[lmap name $names {expr {[dict exists $::split $name] ? [dict get $::split $name total] : 0}}]]}]
}
lappend lines [format "%-16s %12s %12s  %s" "sign-off group" "sign-off mW" "cells mW" "cell groups"]
foreach {key groups} {
  clock_power_mw {"clock tree buffers" "clock gates"}
  sequential_power_mw {registers}
  combinational_power_mw {"hold buffers" "other repair buffers" "other logic"}
  macro_power_mw {macros}
} {
  lappend lines [format "%-16s %12.3f %12.3f  %s" [dict get $signoff_groups $key] [dict get $figures $key] \
    [group_total $groups] [join $groups {, }]]
}
lappend lines ""
lappend lines "The cell groups sum sign-off's instance power, and sign-off's groups are its own."
lappend lines [format "Its total exceeds the instance sum by %.3f mW and its macro group the macros' instance power" \
  [expr {[dict get $figures power_mw] - 1e3 * $instance_total}]]
lappend lines [format "by %.3f mW, the fixed macro figures that sign-off adds." [expr {[dict get $figures macro_power_mw] - [group_total macros]}]]
lappend lines "Clock tree buffers are the buffers that drive a clock net (clkbuf, delaybuf, clock_ and"
lappend lines "macro_clock_buffer cells, and the tree's wire repair buffers). Other repair buffers are the"
lappend lines "resizer's and the flow's insertions for slew, load, setup and ports."
lappend lines ""

# clock arrival by branch
set branches {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    dict lappend branches [branch_of $inst] [get_full_name $pin]
  }
}
proc arrival_row {label pins} {
  set late [lmap pin $pins {arrival $pin max}]
  if {"" in $late} {
    error "census: no late arrival at SS on a clock pin of $label"
  }
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  return [format "%-36s %6d %7.1f %7.1f %7.1f %7.1f" $label [llength $pins] $low [mean $late] $high [expr {$high - $low}]]
}

lappend lines "Clock arrival at SS, late with the 5% derate, in ps"
lappend lines ""
lappend lines [format "%-36s %6s %7s %7s %7s %7s" branch pins min mean max spread]
set order [concat clk [lsort [dict keys [dict remove $branches clk hclk]]] hclk]
foreach branch $order {
  if {[dict exists $branches $branch]} {
    lappend lines [arrival_row $branch [dict get $branches $branch]]
  }
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  lappend lines [arrival_row "[$inst getName]/clk" [list [$inst getName]/clk]]
}
set core_pins [concat {*}[dict values [dict remove $branches hclk]]]
lappend lines [arrival_row "core registers (clk)" $core_pins]
lappend lines ""
lappend lines [format "Insertion delay at SS, the mean late arrival of the %d core registers: %.1f ps." \
  [llength $core_pins] [mean [lmap pin $core_pins {arrival $pin max}]]]
lappend lines ""

# SRAM clocks against their registers
lappend lines [format "%-10s %8s %10s %10s %12s %12s" SRAM clock "pin regs" capture "input holds" "read holds"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set bank [regsub {\.u_macro$} [$inst getName] {}]
  set row [format "%-10s %8.1f" $bank [arrival [$inst getName]/clk max]]
  foreach gate {u_pin_gate u_capture_gate} {
    set key $bank.$gate.u_cell
    append row [format " %10s" [expr {[dict exists $branches $key] ? [format %.1f [mean [lmap pin [dict get $branches $key] {arrival $pin max}]]] : "-"}]]
  }
  foreach kind {inputs read} {
    set key "[$inst getName] $kind"
    append row [format " %12d" [expr {[dict exists $sram_buffers $key] ? [dict get $sram_buffers $key] : 0}]]
  }
  lappend lines $row
}
lappend lines "The registers' columns are their branch's mean late arrival at SS, and the hold columns count"
lappend lines "the buffers of the two SRAM classes at each macro."
lappend lines ""

# clock tree buffers by master
set masters {}
dict for {name inst} $tree_buffers {
  dict incr masters [[$inst getMaster] getName]
}
lappend lines [format "%-24s %7s" "clock tree buffers" cells]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  lappend lines [format "%-24s %7d" $master $count]
}
lappend lines [format "%-24s %7d" all [dict size $tree_buffers]]

set channel [open $::env(CENSUS_OUT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
