# ECO 1 on release 1.2: the patched sources, their synthesis and the function checks, included from
# the top Makefile

ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_CONFIG := signoff/bowfin_sfa_eco1.toml
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_STAMP := $(ECO_SOURCES)/.patched
ECO_FLOW := $(ECO_BUILD)/flow
ECO_NETLIST := $(ECO_FLOW)/results/asap7/bowfin_sfa/base/1_2_yosys.v

.PHONY: eco-sources eco-synth eco-model eco-cases eco-bench eco-function

eco-sources: $(ECO_STAMP)
eco-synth: $(ECO_NETLIST)

# A copy of release 1.2's sources with the patches applied. A patch that does not apply stops here.
$(ECO_STAMP): $(ECO_PATCHES) $(wildcard rtl/*.sv sim/*.sv tb/*.sv model/*.py)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl sim tb model $(ECO_SOURCES)/
	for patch_file in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SOURCES) < $$patch_file || exit 1; \
	done
	touch $@

# The patched RTL through the block's own synthesis settings
$(ECO_NETLIST): $(ECO_STAMP) eco/config.mk flow/config.mk constraints/func.sdc $(FLOW_SCRIPTS)/synth_keep.tcl
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
		WORK_HOME=$(CURDIR)/$(ECO_FLOW) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
		WORK_HOME=$(CURDIR)/$(ECO_FLOW) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	touch $@

# The patched reference model's self-checks, and the bench vectors that it writes into tests/cases/
eco-model: $(ECO_STAMP)
	$(PYTHON) $(ECO_SOURCES)/model/bowfin_model.py --check

eco-cases: $(ECO_STAMP)
	$(PYTHON) $(ECO_SOURCES)/model/bowfin_model.py --write-cases

eco-bench: $(ECO_STAMP)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/eco_bench

eco-function: $(ECO_STAMP)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/eco_function

# The ECO on release 1.2's final database, as make builds it from the frozen scripts
ECO_CONES := $(ECO_BUILD)/cones.tcl
ECO_ROUTED := $(ECO_BUILD)/eco_routed.odb
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_FINAL_ODB := $(ECO_FINAL_DIR)/bowfin_sfa.odb
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/bowfin_sfa.gds
ECO_LOGS := $(ECO_BUILD)/logs
ECO_STAGE = mkdir -p $(ECO_LOGS); export ECO_BUILD=$(ECO_BUILD); $(OPENROAD_STAGE)

.PHONY: eco eco-cones eco-route eco-final eco-views eco-views-update eco-own-checks eco-signoff eco-except eco-picture eco-route-changes

eco: $(ECO_FINAL_GDS) $(ECO_BUILD)/reports/eco_cells.png $(ECO_BUILD)/reports/route_changes.txt
eco-cones: $(ECO_CONES)
eco-route: $(ECO_ROUTED)
eco-final: $(ECO_FINAL_ODB)

$(ECO_CONES): $(ECO_NETLIST) $(SYNTH_NETLIST) $(FLOW_SETTINGS) eco/scripts/cones.tcl
	set -o pipefail; mkdir -p $(ECO_LOGS); \
		ECO_NETLIST=$(ECO_NETLIST) RELEASE_NETLIST=$(SYNTH_NETLIST) CONE_FILE=$@.tmp FLOW_SETTINGS=$(FLOW_SETTINGS) \
		openroad -no_init -no_splash -exit eco/scripts/cones.tcl 2>&1 | tee $(ECO_LOGS)/cones.log
	mv $@.tmp $@

$(ECO_ROUTED): $(ECO_CONES) $(FINAL_ODB) constraints/func.sdc $(FLOW_SCRIPTS)/load.tcl eco/scripts/legalize.tcl eco/scripts/eco.tcl
	export RELEASE_ODB=$(FINAL_ODB) CONE_FILE=$(ECO_CONES); \
		$(ECO_STAGE) eco/scripts/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log

$(ECO_FINAL_ODB): $(ECO_ROUTED) constraints/func.sdc constraints/shift.sdc $(FLOW_SCRIPTS)/load.tcl \
		eco/scripts/legalize.tcl eco/scripts/eco_finish.tcl signoff/scripts/extract.tcl signoff/scripts/corner.tcl
	$(ECO_STAGE) eco/scripts/eco_finish.tcl 2>&1 | tee $(ECO_LOGS)/eco_finish.log

# GDS as the flow writes release 1.2's, from the ECO's final DEF
$(ECO_FINAL_GDS): $(ECO_FINAL_ODB)
	set -o pipefail; \
	eval "$$($(ORFS_MAKE) print-GDS_FILES print-KLAYOUT_TECH_FILE print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
		| sed -n -E 's/^([A-Z_]+): *(.*)$$/\1="\2"/p')"; \
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template "$$KLAYOUT_TECH_FILE" \
		--output $(ECO_FINAL_DIR)/klayout.lyt --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
		--reference-dir $(CURDIR)/$(ECO_FINAL_DIR); \
	GDS_ALLOW_EMPTY='fakeregfile_128x64' QT_QPA_PLATFORM=offscreen klayout -zz \
		-rd design_name=bowfin_sfa -rd in_def=$(ECO_FINAL_DIR)/bowfin_sfa.def -rd in_files="$$GDS_FILES" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_FINAL_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/gds.log
	test -s $@

# Hand-off views and the own scripts on the ECO's database
ECO_VIEWS := $(ECO_BUILD)/views
eco-views: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory views VIEWS_ODB=$(ECO_FINAL_ODB) VIEWS_DIR=$(ECO_VIEWS)

eco-own-checks: $(ECO_FINAL_ODB) $(ECO_STAMP)
	$(MAKE) --no-print-directory own-checks OWN_ODB=$(ECO_FINAL_ODB) OWN_BUILD=build/own_eco \
		LANE_TABLE=views/eco1/lane_timing.csv DESIGN=eco/design.json \
		VIEWS_CHECKED="views/eco1/bowfin_sfa.lef $(foreach corner,$(VIEWS_CORNERS),views/eco1/bowfin_sfa_$(corner).lib)"

# The ECO's whole sign-off run
eco-signoff: $(ECO_FINAL_GDS) $(ECO_NETLIST) $(ECO_STAMP) eco-views
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --out build/signoff/eco_full

# The frozen check's list of removed cells and added registers, renewed from the ECO stage's lists
eco-except: $(ECO_ROUTED)
	$(PYTHON) eco/scripts/frozen_except.py $(ECO_BUILD)/reports/eco_removed.txt \
		$(ECO_BUILD)/reports/eco_registers.txt signoff/bowfin_sfa_eco1.except.toml

# Release 1.3's committed LEF and Liberty, renewed from the ECO's views
eco-views-update: eco-views
	mkdir -p views/eco1
	cp $(ECO_VIEWS)/bowfin_sfa.lef $(foreach corner,$(VIEWS_CORNERS),$(ECO_VIEWS)/bowfin_sfa_$(corner).lib) views/eco1/

# The ECO's cells on the final layout
ECO_PICTURE := $(ECO_BUILD)/reports/eco_cells.png
eco-picture: $(ECO_PICTURE)
$(ECO_PICTURE): $(ECO_FINAL_ODB) $(FLOW_SCRIPTS)/picture_boxes.tcl eco/scripts/eco_picture.py
	rm -f $@
	PICTURE_ODB=$(ECO_FINAL_ODB) PICTURE_BOXES=$(ECO_BUILD)/reports/eco_boxes.txt \
		openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture_boxes.tcl > $(ECO_LOGS)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -rd boxes=$(ECO_BUILD)/reports/eco_boxes.txt \
		-rd release=$(ECO_BUILD)/reports/eco_release_cells.txt -rd png=$@ \
		-r eco/scripts/eco_picture.py >> $(ECO_LOGS)/picture.log 2>&1
	test -s $@

# Which nets the router rerouted against release 1.2's final DEF, and on which layers
eco-route-changes: $(ECO_BUILD)/reports/route_changes.txt
$(ECO_BUILD)/reports/route_changes.txt: $(ECO_FINAL_ODB) $(FINAL_ODB) eco/scripts/route_changes.py
	$(PYTHON) eco/scripts/route_changes.py $(FINAL_DIR)/bowfin_sfa.def $(ECO_FINAL_DIR)/bowfin_sfa.def $@
