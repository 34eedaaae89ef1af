# ORFS settings for synthesis. The stages after it are the project's own scripts in flow/.
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = dbe
export DESIGN_NICKNAME = dbe
export PLATFORM = asap7

# sources, in the order of design.json
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/dbe_func.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# corners
# Synthesis maps at the slow corner. LVT comes first so that flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The stock adder map builds ripple adders from FAx1 and HAxp5, too slow for the solver's
# multiplies at 889 ps, so the adders are left to ABC. DFFHQx4 has no scan twin and is kept
# out on make's command line, since the platform overwrites DONT_USE_CELLS.
# The project's synthesis script flattens first, so that flops keep their RTL names.
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_REPEATABLE_BUILD = 1
