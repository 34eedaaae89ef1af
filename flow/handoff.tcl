set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set work $handoff/work
file mkdir $work

suppress_message STA 1212
suppress_message STA 1111

# The flow's library list has no typical corner, so the views read the kit's Liberty here.
proc read_corner_libraries {kit} {
  foreach flavour {L R SL} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${kit}_nldm_$release
    }
  }
  foreach master {fakeram7_256x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty $::platform/lib/NLDM/$master.lib
  }
}

# rectangles in database units, less one rectangle
proc subtract {rectangles hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set pieces {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend pieces $rectangle
      continue
    }
    foreach piece [list \
        [list $x0 $y0 [expr {min($x1, $hx0)}] $y1] \
        [list [expr {max($x0, $hx1)}] $y0 $x1 $y1] \
        [list [expr {max($x0, $hx0)}] $y0 [expr {min($x1, $hx1)}] [expr {min($y1, $hy0)}]] \
        [list [expr {max($x0, $hx0)}] [expr {max($y0, $hy1)}] [expr {min($x1, $hx1)}] $y1]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        lappend pieces $piece
      }
    }
  }
  return $pieces
}

if {$::env(HANDOFF_STEP) eq "layout"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set block [ord::get_db_block]

  # abstract
  # OpenROAD's abstract has the outline, the signal pins and the M8 and M9 supply pins, but
  # obstructs every layer over the whole block, M8, M9 and the implants too. Its obstructions
  # are replaced by M1 to M7 over the block, with the keep-out as a rectangle of its own on
  # each layer, so that the SoC sees where it is and routes nothing through it there. They
  # still cover the signal pins, as OpenROAD's own abstract does. Its router reaches a pin
  # under them, but found no access point to a pin that they left free by the layer's spacing.
  write_abstract_lef -bloat_occupied_layers $work/dbe_abstract.lef
  set channel [open $work/dbe_abstract.lef]
  set abstract [read $channel]
  close $channel

  # keep-out, the routing blockage on every layer from M1 to M7
  set signal_layers {M1 M2 M3 M4 M5 M6 M7}
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
  }
  set keepouts [dict keys [dict filter $blocked script {box layers} {expr {[lsort -unique $layers] eq [lsort $signal_layers]}}]]
  if {![llength $keepouts]} {
    error "no routing blockage spans M1 to M7, so the database has no keep-out"
  }

  set die [$block getDieArea]
  set obstructions "  OBS\n"
  foreach layer $signal_layers {
    set rectangles [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach keepout $keepouts {
      set rectangles [subtract $rectangles $keepout]
    }
    append obstructions "    LAYER $layer ;\n"
    foreach rectangle $rectangles {
      append obstructions "      RECT [join [lmap coordinate $rectangle {ord::dbu_to_microns $coordinate}]] ;\n"
    }
    append obstructions "      # keep-out of the process and thermal monitor\n"
    foreach keepout $keepouts {
      append obstructions "      RECT [join [lmap coordinate $keepout {ord::dbu_to_microns $coordinate}]] ;\n"
    }
  }
  append obstructions "  END\n"
  if {![regsub {\n  OBS\n.*?\n  END\n} $abstract "\n$obstructions" abstract]} {
    error "no obstructions in $work/dbe_abstract.lef"
  }
  set channel [open $handoff/dbe.lef w]
  puts -nonewline $channel $abstract
  close $channel

  # netlists, with and without supply pins
  # Taps and fillers have no function and are left out, as in the final stage's netlist.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff/dbe.v
  write_verilog -include_pwr_gnd -remove_cells $physical $handoff/dbe_supply.v
}

# clock arrival at the register nearest the mean, early and late, as the constraints measure it
if {$::env(HANDOFF_STEP) eq "arrival"} {
  set corner $::env(HANDOFF_CORNER)
  read_corner_libraries $corner
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/dbe_func.sdc

  set arrivals {}
  foreach clock {clk hclk} {
    set pin [lindex [at_mean_arrival $clock] end]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts [format "%s at %s: mean %.2f ps, register %s, early %.2f ps, late %.2f ps" $clock $corner \
      [mean_clock_arrival $clock] [get_full_name $pin] $early $late]
    dict set arrivals $clock [list [format %.2f $early] [format %.2f $late]]
  }
  set channel [open $work/arrival_$corner.txt w]
  puts $channel $arrivals
  close $channel
}

# constraints of each mode, without the sign-off helper
# HANDOFF_WITHOUT_GATE_CASE = 1 writes the shift constraints alone, without their clock-gate
# section, as release 1.3 wrote them. They leave every register behind a clock gate untimed in
# shift, and serve only as a bad view set that the read-back must reject.
if {$::env(HANDOFF_STEP) eq "constraints"} {
  set table {}
  foreach corner {SS TT FF} {
    set channel [open $work/arrival_$corner.txt]
    append table "  $corner {[string trim [read $channel]]}\n"
    close $channel
  }

  set without_gate_case [expr {[info exists ::env(HANDOFF_WITHOUT_GATE_CASE)] && $::env(HANDOFF_WITHOUT_GATE_CASE)}]
  foreach mode [expr {$without_gate_case ? "shift" : "func shift"}] {
    set channel [open $::env(PROJECT_DIR)/constraints/dbe_$mode.sdc]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    if {$without_gate_case} {
      set first [lsearch -exact $lines "# clock gates"]
      set last [lsearch -exact -start [expr {max($first, 0)}] $lines ""]
      if {$first < 0 || $last < 0} {
        error "dbe_$mode.sdc has no clock-gate section to leave out"
      }
      set lines [lreplace $lines $first $last]
    }

    set edges {}
    set view {}
    foreach line $lines {
      if {[regexp {^source } $line]} {
        continue
      }
      if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        if {![dict size $edges]} {
          lappend view \
            "# The views time the built tree. Each budget counts from the clock's arrival at the register" \
            "# nearest its mean, the late arrival for -max and the early one for -min, which is how the" \
            "# timer took that register as a reference pin at sign-off. The arrivals in ps differ by" \
            "# corner, so dbe_corner must name SS, TT or FF before this file is read." \
            "set_propagated_clock \[all_clocks\]" \
            "if {!\[info exists dbe_corner\] || \$dbe_corner ni {SS TT FF}} {" \
            "  error \"dbe_$mode.sdc needs dbe_corner set to SS, TT or FF\"" \
            "}" \
            "set clock_arrival {" \
            [string trimright $table] \
            "}"
        }
        dict set edges $variable $clock
        lappend view "lassign \[dict get \$clock_arrival \$dbe_corner $clock\] ${clock}_early ${clock}_late"
        continue
      }
      if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> command variable side budget ports]} {
        set clock [dict get $edges $variable]
        set time [dict get {max late min early} $side]
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        lappend view "$command -clock $clock -$side \[expr {$budget $sign \$${clock}_$time}\] $ports"
        continue
      }
      lappend view $line
    }

    set text [join $view \n]
    if {[regexp -line {^\s*source |at_mean_arrival|\{\*\}\$} $text line]} {
      error "dbe_$mode.sdc keeps a reference to the sign-off helper: $line"
    }
    set channel [open $handoff/dbe_$mode.sdc w]
    puts $channel $text
    close $channel
  }
}

# timing model, without a driver at any port
# write_timing_model adds the driving cell of the clock port into every arc, so the model's
# constraints drop set_driving_cell. With several corners loaded, every model would get the
# slow corner's clock to output, so each corner has a session of its own. The tool leaves the
# constraints' derates out of the model, so the SoC applies its own on-chip variation to it.
if {$::env(HANDOFF_STEP) eq "liberty"} {
  set corner $::env(HANDOFF_CORNER)
  read_corner_libraries $corner
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef

  set channel [open $handoff/dbe_func.sdc]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open $work/dbe_func_model.sdc w]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
  close $channel

  set dbe_corner $corner
  read_sdc $work/dbe_func_model.sdc
  write_timing_model -library_name dbe_$corner -cell_name dbe $work/dbe_$corner.lib

  # The model carries the supply ports as plain inputs and its area without a semicolon,
  # which stricter readers refuse. The supplies become pg_pins at the corner's voltage, as in
  # the kit's SRAM views.
  set channel [open $work/dbe_$corner.lib]
  set model [read $channel]
  close $channel
  regsub {(\n\s*area : [0-9.]+) *\n} $model "\\1;\n" model
  regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage
  set voltage_map ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set type [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
    set name [$bterm getName]
    append voltage_map "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0}]);\n"
    set pin "    pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }\n"
    if {![regsub "    pin\\(\"$name\"\\) \{\n\[^\}\]*\}\n" $model $pin model]} {
      error "the model of $corner has no pin $name"
    }
  }
  regsub {(\n\s*nom_voltage[^\n]*\n)} $model "\\1$voltage_map" model
  set channel [open $handoff/dbe_$corner.lib w]
  puts -nonewline $channel $model
  close $channel
}
