source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_2_scan_swap.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails follow the rows on M1 and M2. M5 and M6 straps gather them, M7 carries them up to the
# M8 and M9 mesh, whose straps are the block's supply pins. M5 runs at 5.4 um so that every
# macro, the 8.4 um wide ones too, has a VDD and a VSS strap across its M4 supply pins. The
# mesh is fed only at the block's south and north edges, and at 1.6 um every 21.6 um it read
# 4.0% of static drop in the middle of the block (final-2). Its straps are now at the kit's
# largest width of 2.0 um and twice as dense.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 10.8 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 10.8 -offset 6.0 -extend_to_boundary

# Via arrays at the kit's default pitch break its spacing rules between M6 and M7 and between
# M8 and M9, so those cuts get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins
# The macros' VDD and VSS are M4 stripes across their whole width, reached from the core
# grid's M5 straps above them.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# every supply pin on its net, and each net in one piece
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/2_3_pdn.odb
