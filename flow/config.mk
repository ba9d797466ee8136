# OpenROAD-flow-scripts settings for the synthesis of Bowfin-SFA

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = bowfin_sfa
export DESIGN_NICKNAME = bowfin_sfa
export PLATFORM = asap7

# Sources, in the order that design.json gives
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# Map at the slow corner, LVT first, with SLVT for ABC to use on its critical cones
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# The plain adder cells (FAx1, HAxp5) are slow at SS, so adders are built from gates, and Yosys's own
# ABC pass is skipped in favour of the flow's delay-driven one.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The clock, reset and synchronizer wrappers stay whole
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_keep.tcl

# SRAM macro, typical view only
MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEF)

# The port driver of the constraints is an RVT buffer. Its library is loaded for timing only, and
# the flow's DONT_USE_CELLS keeps every RVT cell out of the netlist.
DRIVER_LIB_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_LIB_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export ADDITIONAL_LIBS = $(MACRO_LIB) $(DRIVER_LIB_SLOW)

# Corner lists for the stages after synthesis
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB) $(DRIVER_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB) $(DRIVER_LIB_FAST)
