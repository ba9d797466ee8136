# ECOs on the released block, included from the top Makefile. ECO 1 (counters cleared by SNAPSHOT)
# is built on release 1.2's final database and gives release 1.3. ECO 2 (frame kept at an early
# anchor, frame end known at the next in_sof) is built on ECO 1's final database and gives release
# 1.4. Both have the same stages, written once below as a template.

# ECO 1
eco1_BUILD := build/eco
eco1_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
eco1_CONFIG := signoff/bowfin_sfa_eco1.toml
eco1_DESIGN := eco/design.json
eco1_PINS := eco/changed_pins.tcl
eco1_VIEWS := views/eco1
eco1_START_NETLIST := $(SYNTH_NETLIST)
eco1_START_ODB := $(FINAL_ODB)
eco1_START_DEF := $(FINAL_DIR)/bowfin_sfa.def

# ECO 2, whose patches apply on top of ECO 1's
eco2_BUILD := build/eco2
eco2_PATCHES := $(eco1_PATCHES) eco/eco2/rtl.patch $(wildcard eco/eco2/tb.patch)
eco2_CONFIG := signoff/bowfin_sfa_eco2.toml
eco2_DESIGN := eco/eco2/design.json
eco2_PINS := eco/eco2/changed_pins.tcl
eco2_VIEWS := views/eco2
eco2_START_NETLIST := $(eco1_BUILD)/flow/results/asap7/bowfin_sfa/base/1_2_yosys.v
eco2_START_ODB := $(eco1_BUILD)/final/bowfin_sfa.odb
eco2_START_DEF := $(eco1_BUILD)/final/bowfin_sfa.def

# The stages of one ECO; $(1) is its name
define eco_rules
$(1)_SOURCES := $$($(1)_BUILD)/src
$(1)_STAMP := $$($(1)_SOURCES)/.patched
$(1)_FLOW := $$($(1)_BUILD)/flow
$(1)_NETLIST := $$($(1)_FLOW)/results/asap7/bowfin_sfa/base/1_2_yosys.v
$(1)_CONES := $$($(1)_BUILD)/cones.tcl
$(1)_ROUTED := $$($(1)_BUILD)/eco_routed.odb
$(1)_FINAL_DIR := $$($(1)_BUILD)/final
$(1)_FINAL_ODB := $$($(1)_FINAL_DIR)/bowfin_sfa.odb
$(1)_FINAL_GDS := $$($(1)_FINAL_DIR)/bowfin_sfa.gds
$(1)_LOGS := $$($(1)_BUILD)/logs
$(1)_REPORTS := $$($(1)_BUILD)/reports
$(1)_VIEWS_BUILT := $$($(1)_BUILD)/views
$(1)_EXCEPT := signoff/bowfin_sfa_$(1).except.toml
$(1)_STAGE = mkdir -p $$($(1)_LOGS); export ECO_BUILD=$$($(1)_BUILD) ECO_NAME=$(1); $$(OPENROAD_STAGE)

.PHONY: $(1)-sources $(1)-synth $(1)-model $(1)-cases $(1)-bench $(1)-function $(1) $(1)-cones $(1)-route \
	$(1)-final $(1)-views $(1)-views-update $(1)-own-checks $(1)-signoff $(1)-except $(1)-picture $(1)-route-changes

$(1)-sources: $$($(1)_STAMP)
$(1)-synth: $$($(1)_NETLIST)
$(1): $$($(1)_FINAL_GDS) $$($(1)_REPORTS)/eco_cells.png $$($(1)_REPORTS)/route_changes.txt
$(1)-cones: $$($(1)_CONES)
$(1)-route: $$($(1)_ROUTED)
$(1)-final: $$($(1)_FINAL_ODB)

# A copy of release 1.2's sources with the patches applied in order. A patch that does not apply
# stops here.
$$($(1)_STAMP): $$($(1)_PATCHES) $$(wildcard rtl/*.sv sim/*.sv tb/*.sv model/*.py)
	rm -rf $$($(1)_SOURCES)
	mkdir -p $$($(1)_SOURCES)
	cp -r rtl sim tb model $$($(1)_SOURCES)/
	for patch_file in $$($(1)_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --quiet -d $$($(1)_SOURCES) < $$$$patch_file || exit 1; \
	done
	touch $$@

# The patched RTL through the block's own synthesis settings
$$($(1)_NETLIST): $$($(1)_STAMP) eco/config.mk flow/config.mk constraints/func.sdc $$(FLOW_SCRIPTS)/synth_keep.tcl
	$$(MAKE) --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$$(CURDIR)/eco/config.mk \
		ECO_SOURCES=$$(CURDIR)/$$($(1)_SOURCES) WORK_HOME=$$(CURDIR)/$$($(1)_FLOW) NUM_CORES=$$(NUM_CORES) \
		DONT_USE_CELLS="$$(SYNTH_DONT_USE)" clean_synth
	$$(MAKE) --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$$(CURDIR)/eco/config.mk \
		ECO_SOURCES=$$(CURDIR)/$$($(1)_SOURCES) WORK_HOME=$$(CURDIR)/$$($(1)_FLOW) NUM_CORES=$$(NUM_CORES) \
		DONT_USE_CELLS="$$(SYNTH_DONT_USE)" synth
	touch $$@

# The patched reference model's self-checks, and the bench vectors that it writes into tests/cases/
$(1)-model: $$($(1)_STAMP)
	$$(PYTHON) $$($(1)_SOURCES)/model/bowfin_model.py --check

$(1)-cases: $$($(1)_STAMP)
	$$(PYTHON) $$($(1)_SOURCES)/model/bowfin_model.py --write-cases

$(1)-bench: $$($(1)_STAMP)
	$$(SIGNOFF) run $$($(1)_CONFIG) --only lock,design,bench -j $$(JOBS) --out build/signoff/$(1)_bench

$(1)-function: $$($(1)_STAMP)
	$$(SIGNOFF) run $$($(1)_CONFIG) --only lock,design,bench,coverage,mutants -j $$(JOBS) --out build/signoff/$(1)_function

# The changed cones on the start database, routed, then hold repair, fill and the final database
$$($(1)_CONES): $$($(1)_NETLIST) $$($(1)_START_NETLIST) $$(FLOW_SETTINGS) $$($(1)_PINS) eco/scripts/cones.tcl
	set -o pipefail; mkdir -p $$($(1)_LOGS); \
		ECO_NETLIST=$$($(1)_NETLIST) RELEASE_NETLIST=$$($(1)_START_NETLIST) CONE_FILE=$$@.tmp \
		CHANGED_PINS=$$($(1)_PINS) FLOW_SETTINGS=$$(FLOW_SETTINGS) \
		openroad -no_init -no_splash -exit eco/scripts/cones.tcl 2>&1 | tee $$($(1)_LOGS)/cones.log
	mv $$@.tmp $$@

$$($(1)_ROUTED): $$($(1)_CONES) $$($(1)_START_ODB) constraints/func.sdc $$(FLOW_SCRIPTS)/load.tcl eco/scripts/legalize.tcl \
		eco/scripts/eco.tcl
	export RELEASE_ODB=$$($(1)_START_ODB) CONE_FILE=$$($(1)_CONES); \
		$$($(1)_STAGE) eco/scripts/eco.tcl 2>&1 | tee $$($(1)_LOGS)/eco.log

$$($(1)_FINAL_ODB): $$($(1)_ROUTED) constraints/func.sdc constraints/shift.sdc $$(FLOW_SCRIPTS)/load.tcl \
		eco/scripts/legalize.tcl eco/scripts/eco_finish.tcl signoff/scripts/extract.tcl signoff/scripts/corner.tcl
	$$($(1)_STAGE) eco/scripts/eco_finish.tcl 2>&1 | tee $$($(1)_LOGS)/eco_finish.log

# GDS as the flow writes release 1.2's, from the ECO's final DEF
$$($(1)_FINAL_GDS): $$($(1)_FINAL_ODB)
	set -o pipefail; \
	eval "$$$$($$(ORFS_MAKE) print-GDS_FILES print-KLAYOUT_TECH_FILE print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
		| sed -n -E 's/^([A-Z_]+): *(.*)$$$$/\1="\2"/p')"; \
	$$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template "$$$$KLAYOUT_TECH_FILE" \
		--output $$($(1)_FINAL_DIR)/klayout.lyt --lef-files $$$$TECH_LEF $$$$SC_LEF $$$$ADDITIONAL_LEFS \
		--reference-dir $$(CURDIR)/$$($(1)_FINAL_DIR); \
	GDS_ALLOW_EMPTY='fakeregfile_128x64' QT_QPA_PLATFORM=offscreen klayout -zz \
		-rd design_name=bowfin_sfa -rd in_def=$$($(1)_FINAL_DIR)/bowfin_sfa.def -rd in_files="$$$$GDS_FILES" \
		-rd seal_file="" -rd out_file=$$@ -rd tech_file=$$($(1)_FINAL_DIR)/klayout.lyt -rd layer_map="" \
		-r $$(FLOW_HOME)/util/def2stream.py 2>&1 | tee $$($(1)_LOGS)/gds.log
	test -s $$@

# Hand-off views and the own scripts on the ECO's database
$(1)-views: $$($(1)_FINAL_GDS)
	$$(MAKE) --no-print-directory views VIEWS_ODB=$$($(1)_FINAL_ODB) VIEWS_DIR=$$($(1)_VIEWS_BUILT)

$(1)-own-checks: $$($(1)_FINAL_ODB) $$($(1)_STAMP)
	$$(MAKE) --no-print-directory own-checks OWN_ODB=$$($(1)_FINAL_ODB) OWN_BUILD=build/own_$(1) \
		LANE_TABLE=$$($(1)_VIEWS)/lane_timing.csv DESIGN=$$($(1)_DESIGN) \
		VIEWS_CHECKED="$$($(1)_VIEWS)/bowfin_sfa.lef $$(foreach corner,$$(VIEWS_CORNERS),$$($(1)_VIEWS)/bowfin_sfa_$$(corner).lib)"

# The ECO's whole sign-off run
$(1)-signoff: $$($(1)_FINAL_GDS) $$($(1)_NETLIST) $$($(1)_STAMP) $(1)-views
	$$(SIGNOFF) run $$($(1)_CONFIG) -j $$(JOBS) --out build/signoff/$(1)_full

# The frozen check's list of removed cells and added registers, renewed from the ECO stage's lists
$(1)-except: $$($(1)_ROUTED)
	$$(PYTHON) eco/scripts/frozen_except.py $$($(1)_REPORTS)/eco_removed.txt \
		$$($(1)_REPORTS)/eco_registers.txt $$($(1)_EXCEPT) $(1)

# The release's committed LEF and Liberty, renewed from the ECO's views
$(1)-views-update: $(1)-views
	mkdir -p $$($(1)_VIEWS)
	cp $$($(1)_VIEWS_BUILT)/bowfin_sfa.lef $$(foreach corner,$$(VIEWS_CORNERS),$$($(1)_VIEWS_BUILT)/bowfin_sfa_$$(corner).lib) \
		$$($(1)_VIEWS)/

# The ECO's cells on the final layout
$(1)-picture: $$($(1)_REPORTS)/eco_cells.png
$$($(1)_REPORTS)/eco_cells.png: $$($(1)_FINAL_ODB) $$(FLOW_SCRIPTS)/picture_boxes.tcl eco/scripts/eco_picture.py
	rm -f $$@
	PICTURE_ODB=$$($(1)_FINAL_ODB) PICTURE_BOXES=$$($(1)_REPORTS)/eco_boxes.txt \
		openroad -no_init -no_splash -exit $$(FLOW_SCRIPTS)/picture_boxes.tcl > $$($(1)_LOGS)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -rd boxes=$$($(1)_REPORTS)/eco_boxes.txt \
		-rd release=$$($(1)_REPORTS)/eco_release_cells.txt -rd png=$$@ \
		-r eco/scripts/eco_picture.py >> $$($(1)_LOGS)/picture.log 2>&1
	test -s $$@

# Which nets the router rerouted against the start database's DEF, and on which layers
$(1)-route-changes: $$($(1)_REPORTS)/route_changes.txt
$$($(1)_REPORTS)/route_changes.txt: $$($(1)_FINAL_ODB) $$($(1)_START_ODB) eco/scripts/route_changes.py
	$$(PYTHON) eco/scripts/route_changes.py $$($(1)_START_DEF) $$($(1)_FINAL_DIR)/bowfin_sfa.def $$@
endef

$(eval $(call eco_rules,eco1))
$(eval $(call eco_rules,eco2))
