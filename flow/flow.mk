# Implementation stages of Bowfin-SFA, included from the top Makefile

NUM_CORES ?= 8
FLOW_BUILD := build/flow
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_SCRIPTS := flow/scripts

# Synthesis in OpenROAD-flow-scripts. The platform sets DONT_USE_CELLS itself, so the list goes on
# the command line. DFFHQx4 has no scan twin and must never be mapped.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS_RESULTS := $(FLOW_BUILD)/results/asap7/bowfin_sfa/base

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_NETLIST := $(ORFS_RESULTS)/1_2_yosys.v
FLOW_SETTINGS := $(FLOW_BUILD)/settings.tcl

FLOORPLAN_ODB := $(FLOW_BUILD)/2_1_floorplan.odb
MACROS_ODB := $(FLOW_BUILD)/2_2_macros.odb
SCAN_ODB := $(FLOW_BUILD)/2_3_scan.odb
PINS_ODB := $(FLOW_BUILD)/2_4_pins.odb
PDN_ODB := $(FLOW_BUILD)/2_5_pdn.odb
GLOBAL_PLACED_ODB := $(FLOW_BUILD)/3_1_global_place.odb
PLACED_ODB := $(FLOW_BUILD)/3_3_place.odb
PLACED_PICTURE := $(FLOW_BUILD)/reports/place.png

# One OpenROAD session for each stage, logged, stopping at the first error
OPENROAD_STAGE = set -o pipefail; mkdir -p $(FLOW_LOGS); \
	NUM_CORES=$(NUM_CORES) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_BUILD=$(FLOW_BUILD) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: synth settings floorplan macros scan pins pdn global-place place check-floorplan flow-clean

synth: $(SYNTH_NETLIST)
settings: $(FLOW_SETTINGS)
floorplan: $(FLOORPLAN_ODB)
macros: $(MACROS_ODB)
scan: $(SCAN_ODB)
pins: $(PINS_ODB)
pdn: $(PDN_ODB)
global-place: $(GLOBAL_PLACED_ODB)
place: $(PLACED_ODB) $(PLACED_PICTURE)

$(SYNTH_NETLIST): $(RTL_FILES) design.json constraints/func.sdc flow/config.mk $(FLOW_SCRIPTS)/synth_keep.tcl
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	touch $@

# Library, layout view and cell lists that the stages share, as config.mk and the platform give them
SETTING_NAMES := TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES PLACE_SITE \
	TAP_CELL_NAME MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLATFORM_DIR
$(FLOW_SETTINGS): flow/config.mk
	mkdir -p $(FLOW_BUILD)
	$(ORFS_MAKE) $(addprefix print-,$(SETTING_NAMES)) \
		| sed -n -E 's/^([A-Z_]+): *(.*)$$/set settings(\1) {\2}/p' > $@.tmp
	test $$(wc -l < $@.tmp) -eq $(words $(SETTING_NAMES))
	mv $@.tmp $@

$(FLOORPLAN_ODB): $(SYNTH_NETLIST) $(FLOW_SETTINGS) constraints/func.sdc \
		$(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/floorplan.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_1_floorplan.log

$(MACROS_ODB): $(FLOORPLAN_ODB) $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/macros.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/macros.tcl 2>&1 | tee $(FLOW_LOGS)/2_2_macros.log

$(SCAN_ODB): $(MACROS_ODB) $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/scan_replace.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/scan_replace.tcl 2>&1 | tee $(FLOW_LOGS)/2_3_scan.log

$(PINS_ODB): $(SCAN_ODB) $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/pins.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/pins.tcl 2>&1 | tee $(FLOW_LOGS)/2_4_pins.log

$(PDN_ODB): $(PINS_ODB) $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/pdn.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/pdn.tcl 2>&1 | tee $(FLOW_LOGS)/2_5_pdn.log

$(GLOBAL_PLACED_ODB): $(PDN_ODB) constraints/func.sdc $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/global_place.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/global_place.tcl 2>&1 | tee $(FLOW_LOGS)/3_1_global_place.log

$(PLACED_ODB): $(GLOBAL_PLACED_ODB) constraints/func.sdc $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/place.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/place.tcl 2>&1 | tee $(FLOW_LOGS)/3_3_place.log

$(PLACED_PICTURE): $(PLACED_ODB) $(FLOW_SCRIPTS)/picture_boxes.tcl $(FLOW_SCRIPTS)/picture.py
	rm -f $@
	PICTURE_ODB=$(PLACED_ODB) PICTURE_BOXES=$(FLOW_BUILD)/reports/place_boxes.txt \
		openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture_boxes.tcl > $(FLOW_LOGS)/3_4_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -rd boxes=$(FLOW_BUILD)/reports/place_boxes.txt -rd png=$@ \
		-r $(FLOW_SCRIPTS)/picture.py >> $(FLOW_LOGS)/3_4_picture.log 2>&1
	test -s $@

# Floorplan and scan targets held against the placed design, on the last placed database
CHECK_ODB ?= $(PLACED_ODB)
check-floorplan: $(CHECK_ODB) $(FLOW_SETTINGS)
	export CHECK_ODB=$(CHECK_ODB); $(OPENROAD_STAGE) flow/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

flow-clean:
	rm -rf $(FLOW_BUILD)
