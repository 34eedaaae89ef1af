source $::env(FLOW_DIR)/libraries.tcl

if {$::env(PLACE_STEP) eq "global"} {
  read_db $::env(RESULTS_DIR)/2_3_pdn.odb
} else {
  read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
}
source $platform/setRC.tcl
read_sdc $::env(PROJECT_DIR)/constraints/dbe_func.sdc

# cells kept out of repair
# DFFHQx4 has no scan twin, and scan flops and clock gates come from the RTL and scan.tcl alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]

if {$::env(PLACE_STEP) eq "global"} {
  # port buffers
  # buffer_ports passes over inputs held by case analysis, so test_mode gets its buffer by
  # hand. The scan ports get theirs when the chains are stitched.
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
  set test_mode_net [[$block findBTerm test_mode] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$test_mode_net getName] -buffer_name test_mode_buffer -net_name test_mode_buffered

  # global placement, timing and routability driven
  set density 0.62
  global_placement -timing_driven -routability_driven -density $density
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns -max

  write_db $::env(RESULTS_DIR)/3_1_global_place.odb
  exit
}

# electrical repair and legal placement
# The repairs pass over a net held by case analysis, so scan_en is freed here to get its
# buffer tree, and the shift paths are timed for the repairs after the clock tree. It changes
# only between shift and capture, several tester cycles apart, so its paths get 5 ns. Sign-off
# holds it in each mode, as global placement did, to weigh functional paths alone.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# every supply pin on its net
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# every endpoint constrained and clocked
set report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set channel [open $report]
set found [string trim [read $channel]]
close $channel
if {$found ne ""} {
  puts $found
  error "timing setup checks failed, see $report"
}

report_worst_slack -max
report_tns -max
report_design_area

write_db $::env(RESULTS_DIR)/3_3_place.odb
