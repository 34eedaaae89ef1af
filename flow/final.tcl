source $::env(FLOW_DIR)/backend.tcl
source $::env(PROJECT_DIR)/scripts/check_routes.tcl

# The routed database comes from detailed routing, or from an ECO round on it.
set source 5_2_route.odb
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
read_db $::env(RESULTS_DIR)/$source
set_parasitic_models
set block [ord::get_db_block]

# filler
# Plain fillers only, of each flavour so that every gap gets its neighbours' implant. The
# decap cells carry M1 shapes of their own, which can break spacing to wires that are
# routed already.
filler_placement [concat {*}[lmap flavour $flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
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

# a complete route for every signal net
check_routes routes

# database, DEF and netlist
# These are written before extraction, which drops the router's patches from the database.
# The netlist leaves out cells without function: taps and fillers.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cells' GDS. Its
# technology file gets the LEFs by absolute path, since relative ones count from the DEF's
# folder and a miss only drops the vias with a warning. The fakeram macros ship no GDS, so
# they stay empty cells.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lefs $platform/lef/$master.lef
}
set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
regsub {<lef-files>.*?</lef-files>} $technology [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""] technology
set technology_file $::env(RESULTS_DIR)/6_final.lyt
set channel [open $technology_file w]
puts -nonewline $channel $technology
close $channel

set cell_gds [lmap flavour $flavours {string cat $platform/gds/asap7sc7p5t_28_ ${flavour} _220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=dbe -rd in_def=$::env(RESULTS_DIR)/6_final.def \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd layer_map= \
  -rd out_file=$::env(RESULTS_DIR)/6_final.gds -rd tech_file=$technology_file \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# layout picture, without the supply mesh that would hide the cells and signal wires
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(RESULTS_DIR)/6_final.png

# extracted timing, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_constraints
report_stage 6_final
