# Bowfin-SFA: verification, implementation and sign-off
# Long runs write under build/, which may be a link to a cache folder.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
CONFIG := signoff/bowfin_sfa.toml

.PHONY: all model cases bench function ci ci-function early signoff signoff-release signoff-ecos signoff-eco1 \
	signoff-eco2 clean

all: place

# reference model self-checks and generated bench vectors
model:
	$(PYTHON) model/bowfin_model.py --check

cases:
	$(PYTHON) model/bowfin_model.py --write-cases

# function checks on the RTL: the bench alone, or with coverage and mutants as CI runs them
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

include flow/flow.mk
include flow/views.mk
include signoff/own.mk
include eco/eco.mk

# what CI runs on every landing. The function checks of release 1.2 and of ECO 2, with coverage and
# mutants, and ECO 1's bench run side by side, each grouped in the log, to keep CI near its 20 minutes.
# ECO 2's bench holds ECO 1's runs, on RTL that holds ECO 1's change.
ci: model eco1-model eco2-model ci-function views-check place check-floorplan early

ci-function:
	$(MAKE) --no-print-directory -j 3 --output-sync=target function eco1-bench eco2-function

# everything from a clean checkout to GDS: release 1.2, ECO 1 on its database and ECO 2 on ECO 1's,
# each with the sign-off command and the own scripts. Each database is built before anything that
# reads it starts; then a release's checks run beside the next ECO. Every step runs whatever an
# earlier one gave, and the target fails if any did.
signoff:
	status=0; \
	$(MAKE) --no-print-directory $(FINAL_GDS) $(CLOCK_REPORTS) || status=1; \
	$(MAKE) --no-print-directory -j 2 --output-sync=line signoff-release signoff-ecos || status=1; \
	exit $$status

signoff-release:
	status=0; \
	$(MAKE) --no-print-directory flow-signoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-ecos:
	status=0; \
	$(MAKE) --no-print-directory $(eco1_FINAL_GDS) $(eco1_NETLIST) || status=1; \
	$(MAKE) --no-print-directory -j 2 --output-sync=line signoff-eco1 signoff-eco2 || status=1; \
	exit $$status

signoff-eco1 signoff-eco2: signoff-eco%:
	status=0; \
	$(MAKE) --no-print-directory eco$*-signoff || status=1; \
	$(MAKE) --no-print-directory eco$*-own-checks || status=1; \
	exit $$status

early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/early

clean:
	rm -rf build/*
