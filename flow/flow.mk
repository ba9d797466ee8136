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
DETAIL_PLACED_ODB := $(FLOW_BUILD)/3_3_place.odb
PLACED_ODB := $(FLOW_BUILD)/3_4_scan_chains.odb
PLACED_PICTURE := $(FLOW_BUILD)/reports/place.png
CTS_ODB := $(FLOW_BUILD)/4_1_cts.odb
FORWARD_ODB := $(FLOW_BUILD)/4_2_forward.odb
CTS_REPAIRED_ODB := $(FLOW_BUILD)/4_3_clock_repair.odb
HOLD_ODB := $(FLOW_BUILD)/4_4_hold.odb
SHIFT_HOLD_ODB := $(FLOW_BUILD)/4_5_shift_hold.odb
GLOBAL_ROUTED_ODB := $(FLOW_BUILD)/5_1_global_route.odb
ROUTED_ODB := $(FLOW_BUILD)/5_2_route.odb
HOLD_ECO_ODB := $(FLOW_BUILD)/5_3_hold_eco.odb
FILL_ODB := $(FLOW_BUILD)/6_1_fill.odb
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_ODB := $(FINAL_DIR)/bowfin_sfa.odb
FINAL_GDS := $(FINAL_DIR)/bowfin_sfa.gds
ROUTED_PICTURE := $(FLOW_BUILD)/reports/route.png
CLOCK_REPORTS := $(FLOW_BUILD)/reports/clock_slow.txt $(FLOW_BUILD)/reports/clock_fast.txt

# One OpenROAD session for each stage, logged, stopping at the first error
OPENROAD_STAGE = set -o pipefail; mkdir -p $(FLOW_LOGS); \
	NUM_CORES=$(NUM_CORES) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_BUILD=$(FLOW_BUILD) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: synth settings floorplan macros scan pins pdn global-place place scan-chains cts forward \
	cts-repair hold shift-hold hold-census global-route global-route-clock route hold-eco final gds clock-reports \
	column-demand flow-signoff check-floorplan flow-clean

synth: $(SYNTH_NETLIST)
settings: $(FLOW_SETTINGS)
floorplan: $(FLOORPLAN_ODB)
macros: $(MACROS_ODB)
scan: $(SCAN_ODB)
pins: $(PINS_ODB)
pdn: $(PDN_ODB)
global-place: $(GLOBAL_PLACED_ODB)
place: $(PLACED_ODB) $(PLACED_PICTURE)
scan-chains: $(PLACED_ODB)
cts: $(CTS_ODB)
forward: $(FORWARD_ODB)
cts-repair: $(CTS_REPAIRED_ODB)
hold: $(HOLD_ODB)
shift-hold: $(SHIFT_HOLD_ODB)
global-route: $(GLOBAL_ROUTED_ODB)
route: $(ROUTED_ODB)
hold-eco: $(HOLD_ECO_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS) $(ROUTED_PICTURE)
clock-reports: $(CLOCK_REPORTS)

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

$(DETAIL_PLACED_ODB): $(GLOBAL_PLACED_ODB) constraints/func.sdc $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/place.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/place.tcl 2>&1 | tee $(FLOW_LOGS)/3_3_place.log

$(PLACED_ODB): $(DETAIL_PLACED_ODB) constraints/func.sdc $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/scan_chains.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/scan_chains.tcl 2>&1 | tee $(FLOW_LOGS)/3_4_scan_chains.log

$(CTS_ODB): $(PLACED_ODB) constraints/func.sdc $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/clock_tree.tcl \
		signoff/scripts/sram_columns.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/clock_tree.tcl 2>&1 | tee $(FLOW_LOGS)/4_1_cts.log

$(FORWARD_ODB): $(CTS_ODB) constraints/func.sdc $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/forward_clocks.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/forward_clocks.tcl 2>&1 | tee $(FLOW_LOGS)/4_2_forward.log

$(CTS_REPAIRED_ODB): $(FORWARD_ODB) constraints/func.sdc $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/clock_repair.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/clock_repair.tcl 2>&1 | tee $(FLOW_LOGS)/4_3_clock_repair.log

$(HOLD_ODB): $(CTS_REPAIRED_ODB) constraints/func.sdc $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/hold_repair.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/hold_repair.tcl 2>&1 | tee $(FLOW_LOGS)/4_4_hold.log

# Hold buffers counted by the endpoint class that they protect
hold-census: $(SHIFT_HOLD_ODB) $(FLOW_SCRIPTS)/hold_census.tcl
	mkdir -p $(FLOW_BUILD)/reports; export CENSUS_FILE=$(FLOW_BUILD)/reports/hold_census.txt; \
		$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/hold_census.tcl 2>&1 | tee $(FLOW_LOGS)/hold_census.log

$(SHIFT_HOLD_ODB): $(HOLD_ODB) constraints/shift.sdc $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/shift_hold.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/shift_hold.tcl 2>&1 | tee $(FLOW_LOGS)/4_5_shift_hold.log

$(GLOBAL_ROUTED_ODB): $(SHIFT_HOLD_ODB) constraints/func.sdc $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/global_route.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/global_route.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_global_route.log

# Clock-pin slew and register arrivals from the global routes, at TT and SS, for judging a change
# before detailed routing
GLOBAL_ROUTE_CLOCK_REPORTS := $(FLOW_BUILD)/reports/global_route_clock_TT.txt $(FLOW_BUILD)/reports/global_route_clock_SS.txt
global-route-clock: $(GLOBAL_ROUTE_CLOCK_REPORTS)
$(FLOW_BUILD)/reports/global_route_clock_%.txt: $(GLOBAL_ROUTED_ODB) constraints/func.sdc $(FLOW_SCRIPTS)/global_route_clock.tcl
	mkdir -p $(FLOW_BUILD)/reports; export REPORT_CORNER=$* REPORT_FILE=$@.tmp; \
		$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/global_route_clock.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_clock_$*.log
	mv $@.tmp $@

# Detailed routing, then the hold repair on the routed database from extracted parasitics in both
# modes, in one session (hold_eco.tcl says why)
$(ROUTED_ODB) $(HOLD_ECO_ODB) &: $(GLOBAL_ROUTED_ODB) constraints/func.sdc constraints/shift.sdc \
		$(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/hold_eco.tcl $(FLOW_SCRIPTS)/setup_guard.tcl \
		signoff/scripts/extract.tcl signoff/scripts/corner.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/hold_eco.tcl 2>&1 | tee $(FLOW_LOGS)/5_2_route.log

$(FILL_ODB): $(HOLD_ECO_ODB) $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/final.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/final.tcl 2>&1 | tee $(FLOW_LOGS)/6_1_fill.log

$(FINAL_ODB): $(FILL_ODB) constraints/func.sdc $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/lane_trim.tcl
	$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/lane_trim.tcl 2>&1 | tee $(FLOW_LOGS)/6_2_lane_trim.log

# GDS from the final DEF and the kit's cell layouts. The technology file is written beside the DEF,
# because KLayout finds the LEFs relative to the DEF's folder. The SRAMs have no layout in the kit
# and stay empty cells.
$(FINAL_GDS): $(FINAL_ODB)
	set -o pipefail; \
	eval "$$($(ORFS_MAKE) print-GDS_FILES print-KLAYOUT_TECH_FILE print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
		| sed -n -E 's/^([A-Z_]+): *(.*)$$/\1="\2"/p')"; \
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template "$$KLAYOUT_TECH_FILE" \
		--output $(FINAL_DIR)/klayout.lyt --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
		--reference-dir $(CURDIR)/$(FINAL_DIR); \
	GDS_ALLOW_EMPTY='fakeregfile_128x64' QT_QPA_PLATFORM=offscreen klayout -zz \
		-rd design_name=bowfin_sfa -rd in_def=$(FINAL_DIR)/bowfin_sfa.def -rd in_files="$$GDS_FILES" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/6_3_gds.log
	test -s $@

$(ROUTED_PICTURE): $(FINAL_GDS) $(FLOW_SCRIPTS)/layout_picture.py
	rm -f $@
	QT_QPA_PLATFORM=offscreen klayout -z -rd gds=$(FINAL_GDS) -rd png=$@ \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-r $(FLOW_SCRIPTS)/layout_picture.py > $(FLOW_LOGS)/6_4_picture.log 2>&1
	test -s $@

# Clock arrivals, port register spread and lane windows from the extracted parasitics, one corner
# a session
$(FLOW_BUILD)/reports/clock_%.txt: $(FINAL_ODB) constraints/func.sdc $(FLOW_SCRIPTS)/clock_report.tcl
	export REPORT_CORNER=$* REPORT_ODB=$(FINAL_ODB) REPORT_SPEF=$(FINAL_DIR)/bowfin_sfa.spef REPORT_FILE=$@; \
		$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/clock_report.tcl 2>&1 | tee $(FLOW_LOGS)/6_5_clock_$*.log

# Routed nets across each SRAM column, by place and layer
column-demand: $(FINAL_ODB) $(FLOW_SCRIPTS)/column_demand.tcl
	mkdir -p $(FLOW_BUILD)/reports; export DEMAND_ODB=$(FINAL_ODB) DEMAND_FILE=$(FLOW_BUILD)/reports/column_demand.txt; \
		$(OPENROAD_STAGE) $(FLOW_SCRIPTS)/column_demand.tcl 2>&1 | tee $(FLOW_LOGS)/6_6_column_demand.log

# Everything to GDS from a clean checkout, then the whole sign-off run
flow-signoff: $(FINAL_GDS) $(CLOCK_REPORTS) views
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff/full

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

