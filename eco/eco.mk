# ECO 1 on release 1.2: the patched sources, their synthesis and the function checks, included from
# the top Makefile

ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_CONFIG := signoff/bowfin_sfa_eco1.toml
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_STAMP := $(ECO_SOURCES)/.patched
ECO_FLOW := $(ECO_BUILD)/flow
ECO_NETLIST := $(ECO_FLOW)/results/asap7/bowfin_sfa/base/1_2_yosys.v

.PHONY: eco-sources eco-synth eco-bench eco-function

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

eco-bench: $(ECO_STAMP)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/eco_bench

eco-function: $(ECO_STAMP)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/eco_function
