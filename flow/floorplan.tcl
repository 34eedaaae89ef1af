source $::env(FLOW_DIR)/libraries.tcl

# technology, cells with LVT first, and SRAM macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# synthesised netlist
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design dbe
read_sdc $::env(PROJECT_DIR)/constraints/dbe_func.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 SRAM macros, found [llength $macros]"
}

# outline
# The outline was fixed at RTL freeze from the first synthesis (doc/spec.rst, floorplan). The
# 2.16 um margin and the die height are whole numbers of rows (0.27 um) and of M4 tracks
# (0.048 um), so that macros flush to the core's north and south edges have their pins on track.
set width 259.2
set height 162.0
set margin 2.16
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $width $height $core_width $core_height $cell_area $macro_area]

odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area

# tie cells, one for each load
# Synthesis leaves one tie cell of each kind for the whole block, and the flops that load a
# constant (SRAM write data above the used width, among others) gave its net over 300 loads.
foreach {tie_cell tie_port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set tie_library [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
  repair_tie_fanout -separation 0 $tie_library/$tie_cell/$tie_port
}

# keep-out for the process and thermal monitor
# It is derived from the die, centred at 60% of its width and 45% of its height and 12% by 15%
# of it in size, which puts its edges on the site and row grid. The routing blockage reaches
# half a row beyond the south and north edges, so that the supply rails on those row
# boundaries lie wholly inside it and are cut, rather than half inside it. The placement
# blockage and the cut rows cover every row that the routing blockage touches.
set keep_x0 [expr {0.60 * $width - 0.06 * $width}]
set keep_x1 [expr {0.60 * $width + 0.06 * $width}]
set keep_y0 [expr {0.45 * $height - 0.075 * $height}]
set keep_y1 [expr {0.45 * $height + 0.075 * $height}]
set half_row 0.135
set keepout_dbu [list [um $keep_x0] [um [expr {$keep_y0 - $half_row}]] [um $keep_x1] [um [expr {$keep_y1 + $half_row}]]]
set placement_dbu [list [um $keep_x0] [um [expr {$keep_y0 - 2 * $half_row}]] [um $keep_x1] [um [expr {$keep_y1 + 2 * $half_row}]]]
puts [format "keep-out x %.3f to %.3f um, y %.3f to %.3f um" $keep_x0 $keep_x1 $keep_y0 $keep_y1]
odb::dbBlockage_create $block {*}$placement_dbu
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# Rows are cut where no cell may stand, so that taps and the detailed placer stay out.
proc cut_rows_at {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set west_sites [expr {($x0 - $origin_x) / $step}]
    set east_x [expr {$origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step}]
    set east_sites [expr {([$box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $step
    }
  }
}

cut_rows_at {*}$placement_dbu

# macros by bank
# Macro pins lie on the left edge in M4. Each pair faces across a channel, the west bank
# mirrored (MY) so that its pins face east, the east one at R0 with its pins facing west.
proc bank {name} {
  set inst [[ord::get_db_block] findInst $name.u_macro]
  if {$inst eq "NULL"} {
    error "no SRAM macro $name.u_macro"
  }
  return $inst
}

proc size {name} {
  set master [[bank $name] getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc place_bank {name x y orient} {
  set inst [bank $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set halo 2.0
lassign [size u_ps_even] stack_width stack_height
lassign [size u_bd_even] delay_width delay_height
lassign [size u_rd_0] reduced_width reduced_height
set stack_channel 14.0
set row_channel 10.0
set core_west $margin
set core_south $margin
set core_east [expr {$width - $margin}]
set core_north [expr {$height - $margin}]

# pixel stack, north-west corner
place_bank u_ps_even $core_west [expr {$core_north - $stack_height}] MY
place_bank u_ps_odd [expr {$core_west + $stack_width + $stack_channel}] [expr {$core_north - $stack_height}] R0

# coefficient stack, south-east corner east of the keep-out, or straddling it on a narrow outline
set coef_x [expr {$core_east - 2 * $stack_width - $stack_channel}]
if {$coef_x >= $keep_x1 + $halo} {
  place_bank u_ab_even $coef_x $core_south MY
  place_bank u_ab_odd [expr {$core_east - $stack_width}] $core_south R0
} else {
  puts [format "coefficient stack straddles the keep-out, 0.34 W is %.1f um" [expr {0.34 * $core_width}]]
  place_bank u_ab_even [expr {$keep_x0 - $halo - $stack_width}] $core_south MY
  place_bank u_ab_odd [expr {$keep_x1 + $halo}] $core_south R0
}

# band delay and reduced rows, north edge from the keep-out's west side
set x $keep_x0
set y [expr {$core_north - $delay_height}]
place_bank u_bd_even $x $y MY
set x [expr {$x + $delay_width + $row_channel}]
place_bank u_bd_odd $x $y R0
set x [expr {$x + $delay_width}]
place_bank u_rd_0 $x $y MY
set x [expr {$x + $reduced_width + $row_channel}]
place_bank u_rd_1 $x $y R0

# legality
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [corners [$block getCoreArea]]
foreach inst $macros {
  set box [corners [$inst getBBox]]
  if {[lindex $box 0] < [lindex $core 0] || [lindex $box 1] < [lindex $core 1] || [lindex $box 2] > [lindex $core 2] || [lindex $box 3] > [lindex $core 3]} {
    error "[$inst getName] lies outside the core"
  }
  if {[overlap $box $placement_dbu]} {
    error "[$inst getName] overlaps the keep-out"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [corners [$other getBBox]]]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# halos on pin edges only
# A 2 um strip along each macro's pin edge keeps its M4 pins reachable. Backs get none, so
# the channels keep room for the capture registers and hold buffers.
foreach inst $macros {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] eq "MY"} {
    set strip [list $x1 $y0 [expr {$x1 + [um $halo]}] $y1]
  } else {
    set strip [list [expr {$x0 - [um $halo]}] $y0 $x0 $y1]
  }
  odb::dbBlockage_create $block {*}$strip
  cut_rows_at {*}$strip
}

# pins
# Streams come in on the west edge below the pixel stack and leave on the east edge above
# the coefficient stack, both on M4. Fabric, clocks, resets, interrupt and scan use M5 on the
# south edge west of the keep-out and of the coefficient stack. No pin faces a macro's back.
proc spread_pins {names layer side from to} {
  set pitch [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    set on_track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $side {
      west {
        set location [list 0 $on_track]
      }
      east {
        set location [list $::width $on_track]
      }
      south {
        set location [list $on_track 0]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

set stream_in [port_names {s0_axis_tdata[*] s0_axis_tvalid s0_axis_tready s0_axis_tlast s0_axis_tuser
                           s1_axis_tdata[*] s1_axis_tvalid s1_axis_tready s1_axis_tlast s1_axis_tuser}]
set stream_out [port_names {m0_axis_tdata[*] m0_axis_tvalid m0_axis_tready m0_axis_tlast m0_axis_tuser
                            m1_axis_tdata[*] m1_axis_tvalid m1_axis_tready m1_axis_tlast m1_axis_tuser}]
set south [port_names {scan_in[*] scan_out[*] scan_en test_mode rst_n clk hclk hresetn
                       hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]
                       hrdata[*] hreadyout hresp irq_done}]

set stack_south [expr {[lindex [corners [[bank u_ps_even] getBBox]] 1] / double($dbu)}]
set coef_north [expr {[lindex [corners [[bank u_ab_odd] getBBox]] 3] / double($dbu)}]
set coef_west [expr {[lindex [corners [[bank u_ab_even] getBBox]] 0] / double($dbu)}]
spread_pins $stream_in M4 west [expr {$core_south + $halo}] [expr {$stack_south - $halo}]
spread_pins $stream_out M4 east [expr {$coef_north + $halo}] [expr {$core_north - $halo}]
spread_pins $south M5 south [expr {$core_west + $halo}] [expr {min($coef_west, $keep_x0) - $halo}]

set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# taps, with rows cut at the macros' edges
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 0 -halo_width_y 0

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
