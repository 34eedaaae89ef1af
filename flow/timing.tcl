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
set replica_pattern u_stall/*
set replicas [lmap inst [$block getInsts] {
  expr {[string match $replica_pattern [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
}]
if {![llength $replicas]} {
  error "no stall register matches $replica_pattern"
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
set stall_slack [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_max}]]
puts [format "worst setup slack, stall endpoints: %.1f ps" $stall_slack]
report_worst_slack -max
report_tns -max

# every stall endpoint meets setup at SS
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
