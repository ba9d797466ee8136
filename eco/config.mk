# OpenROAD-flow-scripts settings for the synthesis of an ECO: the block's settings, read from the
# patched copy of the sources that eco/eco.mk writes and names in ECO_SOURCES

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

ifndef ECO_SOURCES
$(error ECO_SOURCES names no patched sources)
endif
export VERILOG_FILES := $(addprefix $(ECO_SOURCES)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_DIR)/design.json))
