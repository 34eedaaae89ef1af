set corners slow
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_DB)
source $platform/setRC.tcl

# functional mode at SS, with the constraints' 5% derates and 10% on the SRAMs
# A routed database is timed with its extracted parasitics and the built tree, the SDC read
# after them as sign-off reads it. A placed one gets placement estimates and ideal clocks.
if {[info exists ::env(TIMING_SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(TIMING_SPEF)
  read_sdc $::env(PROJECT_DIR)/constraints/dbe_func.sdc
} else {
  read_sdc $::env(PROJECT_DIR)/constraints/dbe_func.sdc
  estimate_parasitics -placement
}

# stall endpoints
# Every clock-gate enable, SRAM ce_in and register input that the stall replicas reach through
# logic, found by tracing their fan-out to the first register, clock gate or macro.
set block [ord::get_db_block]
set replica_names {u_stall.stall_west u_stall.stall_centre u_stall.stall_south_east u_stall.stall_north_east}
set replicas {}
foreach name $replica_names {
  set found [lmap inst [$block getInsts] {
    expr {[string match "$name\$*" [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "[llength $found] registers match the stall replica $name"
  }
  lappend replicas {*}$found
}

set endpoints {}
set seen {}
set nets [lmap inst $replicas {[$inst findITerm QN] getNet}]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      if {$pin ni {SI SE CLK clk}} {
        lappend endpoints [get_pins [$inst getName]/$pin]
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
group_path -name stall -to $endpoints
set kinds {}
foreach pin $endpoints {
  dict incr kinds [get_property $pin lib_pin_name]
}
puts "stall replicas [llength $replicas], endpoints [llength $endpoints] by pin: $kinds"

# reports at SS
set report $::env(REPORTS_DIR)/[file rootname $::env(TIMING_DB)]_stall.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $report
report_checks -path_delay max -path_group stall -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_checks -path_delay max -from [lmap inst $replicas {get_pins [$inst getName]/CLK}] -to $endpoints -fields {slew capacitance fanout} >> $report
set endpoint_slack [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_max}]]
puts [format "worst setup slack at the stall endpoints, any path: %.1f ps" $endpoint_slack]

# stall endpoints by class
# An endpoint's slack is its worst path from any start, a stall path's only the paths from the
# replicas. The skid entries are the registers of the input and output skid buffers, named
# after the ports and nets that they drive where they sit on a module port.
proc endpoint_class {pin} {
  set instance [get_cells -of_objects $pin]
  set inst [get_full_name $instance]
  set cell [get_property $instance ref_name]
  if {[string match ICG* $cell]} {
    return "clock-gate enables"
  }
  if {[string match fakeram* $cell]} {
    return "SRAM enables"
  }
  foreach pattern {u_in.* head_* input_count_* u_out.* m0_axis_* m1_axis_* output_count_*} {
    if {[string match $pattern $inst]} {
      return "skid entries"
    }
  }
  return "pipeline register enables"
}
set replica_clocks [lmap inst $replicas {get_pins [$inst getName]/CLK}]
set classes {}
set stall_paths {}
foreach pin $endpoints {
  dict lappend classes [endpoint_class $pin] $pin
}
set table $::env(REPORTS_DIR)/[file rootname $::env(TIMING_DB)]_stall_classes.txt
set channel [open $table w]
puts $channel [format "%-26s %9s %22s %24s" class endpoints "worst endpoint (ps)" "worst stall path (ps)"]
foreach class {"clock-gate enables" "SRAM enables" "pipeline register enables" "skid entries"} {
  if {![dict exists $classes $class]} {
    close $channel
    error "no stall endpoint of the class $class"
  }
  set pins [dict get $classes $class]
  set endpoint_slack [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  set path [lindex [find_timing_paths -path_delay max -from $replica_clocks -to $pins] 0]
  if {$path eq ""} {
    close $channel
    error "no timed stall path reaches the class $class"
  }
  set class_slack [get_property $path slack]
  lappend stall_paths $class_slack
  puts $channel [format "%-26s %9d %22.1f %24.1f" $class [llength $pins] \
    [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]] $class_slack]
}
close $channel
puts [read [open $table]]
set stall_slack [tcl::mathfunc::min {*}$stall_paths]
puts [format "worst setup slack, stall paths: %.1f ps" $stall_slack]
report_worst_slack -max
report_tns -max

# every stall path meets setup at SS
# Other paths into the same endpoints are judged by sign-off's setup check.
# STALL_REQUIRED_PS raises the bar only for the run that must see this check fail.
set required 0.0
if {[info exists ::env(STALL_REQUIRED_PS)]} {
  set required $::env(STALL_REQUIRED_PS)
}
if {$stall_slack < $required} {
  puts [format "stall check FAIL: worst setup slack %.1f ps, below %.1f ps" $stall_slack $required]
  exit 1
}
puts [format "stall check PASS: worst setup slack %.1f ps, at least %.1f ps" $stall_slack $required]
