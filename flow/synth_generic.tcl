hierarchy -check -top $::env(DESIGN_NAME)

# flatten before any optimisation
# An unpacked array of registers is then mapped to one flop per entry under its declared
# index, not kept as a memory and renumbered.
yosys proc
flatten
opt_clean
memory_collect
memory_map
opt_clean

# Registers are kept as the RTL writes them. Without this, synthesis merged equal registers
# and dropped constant ones, and the comparison with the RTL lost their partners.
setattr -set keep 1 t:\$*dff* t:\$*DFF*

# A flop's output net often has a second name, a wire that only copies the register (an
# alias such as a port or a tap of a delay line). Where the usual order of names would pick
# the alias, the register's own wire carries this mark and is kept as the net's name.
setattr -set dbe_register 1 t:\$*dff* %co1:+\[Q\] w:* %i

# coarse and fine synthesis
# The stock script's steps, written out so that every optimisation keeps don't-care bits.
# Without -keepdc, a flop with a constant D input and no reset, which the RTL leaves unknown
# until its first load, became a constant, and the comparison with the RTL lost it.
# The stock adder map builds ripple adders, too slow for the solver at 889 ps, so adders go
# to ABC, with the platform's Kogge-Stone map for carry chains.
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check
chformal -remove
delete t:\$print
opt -purge -keepdc

# unread registers
# The keep mark also held registers that nothing reads, 139 of them. Scan stitching then
# gave each one a reader, and the comparison with the RTL, which drops them, found them
# unpaired. They are removed here, and the remaining registers marked again.
setattr -unset keep t:\$*dff* t:\$*DFF*
opt_clean
setattr -set keep 1 t:\$*dff* t:\$*DFF*

# flops keep the names of the nets they drive
splitnets
yosys rename -wire t:\$_*DFF*_ t:\$_DLATCH*_

