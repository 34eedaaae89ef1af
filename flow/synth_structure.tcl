# The release's synthesis steps up to the flop mapping, on the canonical RTL checkpoint that
# STRUCTURE_CHECKPOINT names, written with one cell for each gate. ABC maps the whole block
# at once, so a small change of the RTL reshapes gates far from it, while these steps keep
# every unchanged cone as it was. The ECO compares two such netlists to find its patch.
yosys -import
read_rtlil $::env(STRUCTURE_CHECKPOINT)
set ::env(DESIGN_NAME) dbe
source [file join [file dirname [file normalize [info script]]] synth_generic.tcl]
write_verilog -noexpr -noattr $::env(STRUCTURE_OUT)
