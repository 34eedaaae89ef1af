set handoff $::env(HANDOFF_DIR)
set work $handoff/work
file mkdir $work
set platform $::env(PLATFORM_DIR)

# the netlist's signal ports, as declarations and as bits, and a shell module that
# instantiates the block on them
proc netlist_shell {} {
  set channel [open $::handoff/dbe.v]
  set text [read $channel]
  close $channel
  set declarations {}
  set bits {}
  foreach {line direction msb lsb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $text] {
    lappend declarations [list $direction $msb $lsb $name]
    if {$msb eq ""} {
      lappend bits $name
      continue
    }
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }

  set names [lmap declaration $declarations {lindex $declaration 3}]
  set shell "module dbe_shell ([join $names {, }]);\n"
  foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    append shell "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;\n"
  }
  append shell "  dbe block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);\nendmodule\n"
  set channel [open $::work/dbe_shell.v w]
  puts $channel $shell
  close $channel
  return [list $declarations [lsort $bits]]
}

# register clock pins that no clock reaches, registers whose clock launches nothing, and
# endpoints without a required time, as names without escapes
# A register behind a clock gate that passes only the falling edge keeps a clock at its pin, so
# it is found by the missing arrival at its outputs.
proc timing_gaps {} {
  sta::redirect_string_begin
  check_setup -verbose -no_clock -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set gaps {unclocked {} untimed {} unconstrained {}}
  set kind ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (unclocked|unconstrained)} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [regexp {^  (\S+)$} $line -> name]} {
      dict lappend gaps $kind [string map {\\ {}} $name]
    }
  }

  set launched {}
  foreach pin [all_registers -output_pins] {
    set register [string map {\\ {}} [regsub {/[^/]+$} [get_full_name $pin] {}]]
    if {![dict exists $launched $register]} {
      dict set launched $register 0
    }
    if {[get_property $pin arrival_max_rise] ne "-INF" || [get_property $pin arrival_max_fall] ne "-INF"} {
      dict set launched $register 1
    }
  }
  dict set gaps untimed [dict keys [dict filter $launched value 0]]
  return [dict map {kind names} $gaps {lsort -unique $names}]
}

# every view present, then the abstract in OpenROAD with the kit's technology
if {$::env(HANDOFF_CHECK) eq "lef"} {
  foreach view {dbe.gds dbe.lef dbe.v dbe_supply.v dbe_SS.lib dbe_TT.lib dbe_FF.lib dbe_SS.spef dbe_TT.spef dbe_FF.spef dbe_func.sdc dbe_shift.sdc} {
    if {![file exists $handoff/$view] || [file size $handoff/$view] == 0} {
      error "view $view is missing or empty"
    }
  }

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $handoff/dbe.lef
  set master [[ord::get_db] findMaster dbe]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "dbe.lef has no block dbe"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "outline %.3f by %.3f um" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]

  # obstructions on M1 to M7 only, over the whole block, with the keep-out at 60% of the width
  # and 45% of the height as a rectangle of its own
  set signal_layers {M1 M2 M3 M4 M5 M6 M7}
  set keepout_x [expr {round(0.60 * $width)}]
  set keepout_y [expr {round(0.45 * $height)}]
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[lsort [dict keys $obstructions]] ne [lsort $signal_layers]} {
    error "obstructions on [lsort [dict keys $obstructions]], not on M1 to M7 alone"
  }
  dict for {layer boxes} $obstructions {
    set area 0.0
    set keepout {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
      if {$keepout_x > $x0 && $keepout_x < $x1 && $keepout_y > $y0 && $keepout_y < $y1} {
        set keepout $box
      }
    }
    if {![llength $keepout] || [lindex $keepout 2] - [lindex $keepout 0] > 0.2 * $width} {
      error "no obstruction on $layer marks the keep-out"
    }
    if {$area < 0.9999 * $width * $height} {
      error "the obstructions on $layer leave part of the block free"
    }
    puts [format "obstruction on %s: %d rectangles over the whole block, keep-out x %s to %s um, y %s to %s um" $layer \
      [llength $boxes] {*}[lmap index {0 2 1 3} {ord::dbu_to_microns [lindex $keepout $index]}]]
  }

  # signal pins on the outline, each on its edge, supply pins on M8 and M9
  set sides {}
  set pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        dict set layers $layer 1
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach edge {west east south north} touches [list [expr {[$box xMin] == 0}] [expr {[$box xMax] == $width}] \
            [expr {[$box yMin] == 0}] [expr {[$box yMax] == $height}]] {
          if {$touches} {
            dict incr sides "$edge $layer"
          }
        }
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {[lsort [dict keys $layers]] ne {M8 M9}} {
        error "supply pin $name is on [dict keys $layers], not on M8 and M9"
      }
      puts "supply pin $name on M8 and M9"
    } else {
      lappend pins $name
    }
  }
  dict for {side count} $sides {
    puts "signal pins on the $side: $count"
  }
  lassign [netlist_shell] declarations bits
  if {[lsort $pins] ne $bits} {
    error "dbe.lef has [llength $pins] signal pins and dbe.v [llength $bits] ports, and they differ"
  }
  puts "dbe.lef: [llength $pins] signal pins, as in dbe.v"

  # trial route from a top level to every signal pin
  # The block sits inside the die by a multiple of the M4 and M5 track pitch, so that its pins
  # lie on the top level's tracks.
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_verilog $work/dbe_shell.v
  link_design dbe_shell
  set margin 19.2
  set die [list 0 0 [expr {[ord::dbu_to_microns $width] + 2 * $margin}] [expr {[ord::dbu_to_microns $height] + 2 * $margin}]]
  initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
  set top [ord::get_db_block]
  set instance [$top findInst block]
  $instance setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
  $instance setPlacementStatus FIRM
  source $platform/openRoad/make_tracks.tcl
  place_pins -hor_layers M4 -ver_layers M5
  global_route
  detailed_route
  set unrouted [lmap net [$top getNets] {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  if {[detailed_route_num_drvs] || [llength $unrouted]} {
    error "the trial route left [detailed_route_num_drvs] violations and [llength $unrouted] nets unrouted"
  }
  puts "trial route: [llength [$top getNets]] nets to the block's pins, no violation"
}

# one timing model in OpenSTA, with the netlist's ports, timed in a shell around it
if {$::env(HANDOFF_CHECK) eq "liberty"} {
  set corner $::env(HANDOFF_CORNER)
  read_liberty $handoff/dbe_$corner.lib
  lassign [netlist_shell] declarations bits
  set buses [lmap declaration $declarations {expr {[lindex $declaration 1] ne "" ? [lindex $declaration 3] : [continue]}}]
  set pins [lmap pin [get_lib_pins */dbe/*] {expr {[get_name $pin] in $buses ? [continue] : [get_name $pin]}}]
  if {[lsort $pins] ne $bits} {
    error "dbe_$corner.lib has [llength $pins] pins and dbe.v [llength $bits] ports, and they differ"
  }

  read_verilog $work/dbe_shell.v
  link_design dbe_shell

  create_clock -name clk -period 889 [get_ports clk]
  create_clock -name hclk -period 4000 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set_load 3 [all_outputs]
  report_checks -unconstrained -to [all_outputs] -group_path_count 3 > $work/liberty_$corner.rpt
  set clock_to_output 0.0
  foreach pin [get_pins block/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $property]
      if {$arrival ne "" && $arrival > $clock_to_output} {
        set clock_to_output $arrival
      }
    }
  }
  if {$clock_to_output <= 0} {
    error "dbe_$corner.lib times no output from its clocks"
  }
  puts [format "dbe_%s.lib: %d pins, clock to output at most %.1f ps at 3 fF" $corner [llength $pins] $clock_to_output]
  set channel [open $work/liberty_$corner.txt w]
  puts $channel [format "clock_to_output %.2f" $clock_to_output]
  close $channel
}

# what the final database leaves untimed in one mode, in the flow's own session at SS
# The views may leave nothing more untimed in the same mode. These sets depend on the
# constraints and the netlist, not on the corner.
if {$::env(HANDOFF_CHECK) eq "reference"} {
  set mode $::env(HANDOFF_MODE)
  set corners slow
  source $::env(FLOW_DIR)/libraries.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/dbe_$mode.sdc

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set gaps [timing_gaps]
  puts [format "final database, %s at SS: setup %.2f ps, hold %.2f ps, %d unclocked register pins, %d untimed registers, %d unconstrained endpoints" \
    $mode $setup $hold {*}[lmap kind {unclocked untimed unconstrained} {llength [dict get $gaps $kind]}]]
  set channel [open $work/reference_$mode.txt w]
  puts $channel $gaps
  close $channel
}

# the netlist with its parasitics and constraints, in OpenSTA at one corner and mode
if {$::env(HANDOFF_CHECK) eq "timing"} {
  set corner $::env(HANDOFF_CORNER)
  set mode $::env(HANDOFF_MODE)
  suppress_msg 1212 1111
  foreach flavour {L R SL} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_$release
    }
  }
  foreach master {fakeram7_256x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  read_verilog $handoff/dbe.v
  link_design dbe

  # every loaded net annotated
  # Drivers without a load, such as the SRAMs' unused read bits and the unread inputs, have no
  # wire and no parasitics.
  read_spef $handoff/dbe_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set net [expr {[string first / $name] < 0 ? [get_nets $name] : [get_nets -of_objects [get_pins $name]]}]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -of_objects $net -filter "direction == output"]]
    if {$loads} {
      lappend missing $name
    }
  }
  puts "[regexp -all -line {^ \S+$} $annotation] drivers without parasitics, [llength $missing] of them with a load"
  if {[llength $missing]} {
    error "dbe_$corner.spef has no parasitics for [llength $missing] loaded nets of dbe.v, such as [lindex $missing 0]"
  }

  # constraints, failing on any name that matches nothing
  set dbe_corner $corner
  sta::redirect_string_begin
  set failed [catch {read_sdc $handoff/dbe_$mode.sdc} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    error $message
  }
  if {[regexp -line {^.*(not found|no valid objects).*$} $report line]} {
    error "dbe_$mode.sdc names what the netlist does not have: $line"
  }

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  report_checks -path_delay max -group_path_count 3 > $work/timing_${corner}_$mode.rpt
  report_checks -path_delay min -group_path_count 3 >> $work/timing_${corner}_$mode.rpt
  puts [format "%s %s: worst setup slack %.2f ps, worst hold slack %.2f ps" $mode $corner $setup $hold]

  # untimed beyond the final database
  set channel [open $::env(HANDOFF_REFERENCE)/reference_$mode.txt]
  set reference [read $channel]
  close $channel
  set figures [list setup [format %.3f $setup] hold [format %.3f $hold]]
  set channel [open $work/gaps_${corner}_$mode.txt w]
  dict for {kind names} [timing_gaps] {
    set known {}
    foreach name [dict get $reference $kind] {
      dict set known $name 1
    }
    set extra [lmap name $names {expr {[dict exists $known $name] ? [continue] : $name}}]
    puts [format "%s %s: %d %s, %d of them beyond the final database%s" $mode $corner [llength $names] \
      [dict get {unclocked "unclocked register pins" untimed "untimed registers" unconstrained "unconstrained endpoints"} $kind] \
      [llength $extra] [expr {[llength $extra] ? ", such as [lindex $extra 0]" : ""}]]
    lappend figures $kind [llength $extra]
    foreach name $extra {
      puts $channel "$kind $name"
    }
  }
  close $channel
  set channel [open $work/timing_${corner}_$mode.txt w]
  puts $channel $figures
  close $channel
}

# slack against sign-off's in every mode and corner, and the models' corners in order
# Sign-off's report must be that of the database the views come from, and its worst setup and
# hold slack those of the record. A model written with several corners loaded gets the slow
# corner's clock to output, which the order of the three models shows.
if {$::env(HANDOFF_CHECK) eq "compare"} {
  set tolerance $::env(HANDOFF_TOLERANCE_PS)
  set failures {}

  # sign-off's report and record
  set report $::env(HANDOFF_SIGNOFF_REPORT)
  if {![file exists $report]} {
    error "no sign-off report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {"figures":\s*\{([^{}]*)\}} $text -> body]} {
    error "$report has no figures"
  }
  set signoff {}
  foreach {line figure value} [regexp -all -inline {"(\w+)":\s*(-?[0-9.eE+-]+)} $body] {
    dict set signoff $figure $value
  }
  if {![regexp {"[^"]*/6_final\.odb":\s*"([0-9a-f]+)"} $text -> signed]} {
    error "$report names no final database"
  }
  set database [lindex [exec sha256sum $::env(RESULTS_DIR)/6_final.odb] 0]
  if {$signed ne $database} {
    error "$report is of another database than $::env(RESULTS_DIR)/6_final.odb"
  }
  set channel [open $::env(PROJECT_DIR)/runs/signoff.csv]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $line ,] level figure value
    if {$figure in {setup_slack_ns hold_slack_ns} && abs($value - [dict get $signoff $figure]) > 1e-6} {
      error "runs/signoff.csv has $figure $value and the sign-off report [dict get $signoff $figure]"
    }
  }
  close $channel

  # slack and untimed objects, mode by mode and corner by corner
  set rows {}
  foreach mode {func shift} {
    foreach corner {SS TT FF} {
      set channel [open $work/timing_${corner}_$mode.txt]
      set measured [read $channel]
      close $channel
      set row [format "%-5s  %-6s" $mode $corner]
      foreach side {setup hold} {
        set expected [expr {1000 * [dict get $signoff ${side}_slack_${mode}_${corner}_ns]}]
        set difference [expr {[dict get $measured $side] - $expected}]
        append row [format "  %8.2f  %9.2f  %6.2f" $expected [dict get $measured $side] $difference]
        if {abs($difference) > $tolerance} {
          lappend failures "$side slack of $mode at $corner differs by [format %.2f $difference] ps"
        }
      }
      set extra [lmap kind {unclocked untimed unconstrained} {dict get $measured $kind}]
      append row [format "  %9d  %7d  %13d" {*}$extra]
      foreach count $extra kind {"unclocked register pins" "untimed registers" "unconstrained endpoints"} {
        if {$count} {
          lappend failures "$count $kind of $mode at $corner that the final database times"
        }
      }
      lappend rows $row
    }
  }

  set models {}
  foreach corner {SS TT FF} {
    set channel [open $work/liberty_$corner.txt]
    lappend models [lindex [read $channel] 1]
    close $channel
  }
  lassign $models slow typical fast
  set order [expr {$slow > $typical && $typical > $fast ? "in order" : "OUT OF ORDER"}]
  if {$order ne "in order"} {
    lappend failures "the models' clock to output is out of order"
  }

  set channel [open $work/read_back.txt w]
  foreach output [list stdout $channel] {
    puts $output [format "sign-off report of 6_final.odb %s, worst setup %.2f ps and hold %.2f ps as in runs/signoff.csv" \
      [string range $database 0 11] [expr {1000 * [dict get $signoff setup_slack_ns]}] [expr {1000 * [dict get $signoff hold_slack_ns]}]]
    puts $output [format "%-13s  %-27s  %-27s  %s" "" "setup, ps" "hold, ps" "untimed beyond the final database"]
    puts $output "mode   corner  sign-off  read-back    diff  sign-off  read-back    diff  unclocked  untimed  unconstrained"
    puts $output [join $rows \n]
    puts $output "slack tolerance $tolerance ps"
    puts $output [format "clock to output in the models: SS %.1f, TT %.1f, FF %.1f ps, %s" $slow $typical $fast $order]
  }
  close $channel
  if {[llength $failures]} {
    error "the views do not reproduce sign-off: [join $failures {; }]"
  }
}
