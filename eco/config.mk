# OpenROAD-flow-scripts settings for the synthesis of ECO 1: the block's settings, read from the
# patched copy of the sources that eco/eco.mk writes under build/eco/src

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

ECO_SOURCES := $(PROJECT_DIR)/build/eco/src
export VERILOG_FILES := $(addprefix $(ECO_SOURCES)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_DIR)/design.json))
