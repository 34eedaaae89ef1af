source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# flatten before any optimisation
# Flop names then follow the RTL as a flat reading of it names them: a register on a module
# port takes the name that the flattened netlist keeps for its net, and an unpacked array of
# registers is mapped to one flop per entry under its declared index, not kept as a memory
# and renumbered.
yosys proc
flatten
opt_clean
memory_collect
memory_map
opt_clean

# Registers are kept as the RTL writes them. Without this, synthesis merged equal registers
# and dropped constant ones, and the comparison with the RTL lost their partners.
setattr -set keep 1 t:\$*dff* t:\$*DFF*

# coarse and fine synthesis
# The stock adder map builds ripple adders, too slow for the solver at 889 ps, so adders go
# to ABC, with the platform's Kogge-Stone map for carry chains.
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# flops keep the names of the nets they drive
splitnets
yosys rename -wire t:\$_*DFF*_ t:\$_DLATCH*_

# flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# ties and reports
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
