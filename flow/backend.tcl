source $::env(FLOW_DIR)/libraries.tcl

# The stages after placement run at 8 threads, whatever THREADS says.
set_thread_count 8

# legalizing window for repair and hold buffers
# In release-1.2's second pass the default window left 57 buffers beside the SRAM pins
# without a site at global route, and 61 of 2,167 hold buffers in the ECO round. The window
# is given in microns and is larger than the die, so it sets no bound.
set legal_window {2000 400}

# cells kept out of repair, as in placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# wire parasitics
# The platform estimates clock wires at its signal average, 51 ohm/um. The tree is routed on
# M4 to M7, so it is estimated at M5's 19 ohm/um. M8 and M9 carry only supply straps but have
# no resistance in the platform, which stops the grid's own analysis.
proc set_parasitic_models {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# functional constraints, with scan shift timed too
# They are read once parasitics are in place, as sign-off reads them, because the port
# budgets count from the register nearest the mean clock arrival. Sign-off holds scan_en in
# each mode, but the flow frees it so that the shift paths, which run from each scan flop's
# QN to the next one's SI, get hold repair. scan_en changes only between shift and capture,
# several tester cycles apart, so its own paths get 5 ns.
proc read_constraints {} {
  read_sdc $::env(PROJECT_DIR)/constraints/dbe_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
  set_max_delay 5000 -from [get_ports scan_en]
}

# setup and hold at SS and FF, and the electrical limits
proc report_stage {name} {
  set report $::env(REPORTS_DIR)/${name}_timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} > $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  foreach scene {slow fast} {
    foreach side {max min} {
      puts [format "%s worst %s slack %.2f ps" $scene [dict get {max setup min hold} $side] \
        [sta::time_sta_ui [sta::worst_slack_scene [get_scenes $scene] $side]]]
    }
  }
  report_tns -max
  report_tns -min
  report_design_area
}

# hold in shift mode at FF and SS, after its repair in a session that read the shift
# constraints alone
proc report_shift_hold {} {
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end
  report_checks -path_delay min -scenes slow -group_path_count 5 -format end
  foreach scene {slow fast} {
    puts [format "shift %s worst hold slack %.2f ps" $scene [sta::time_sta_ui [sta::worst_slack_scene [get_scenes $scene] min]]]
  }
}
