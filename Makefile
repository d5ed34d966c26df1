SHELL := /bin/bash
# Placement and routing depend on the thread count, which is fixed here; runs from route-6 on
# used 8. Even at one count a repeat is not exact (runs/noise.rst).
THREADS ?= 8
VARIANT ?= base
SIGNOFF_CONFIG := signoff/trk.toml

.PHONY: all ci bench mutants early check-floorplan model-test model signoff clean

all: place

include flow/synth/synth.mk

# the base revision places the netlist that synth.mk makes, by the same relative name
NETLIST ?= build/synth/trk.synth.v
include flow/pnr/pnr.mk
include scripts/checks.mk
include flow/views/views.mk

# function checks on the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-mutants

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early build/pnr/$(VARIANT)/3_place.odb -j $(THREADS) --out build/signoff-early-$(VARIANT)

# floorplan and scan targets on the placed database, and the same check on a bad case
check-floorplan: check check-case

# reference model
model-test:
	python3 -m unittest discover -s tests/model -v

# protocol models, outside CI
model:
	$(MAKE) -C model model

ci: mutants model-test place early check-floorplan

# whole sign-off run of the routed design, then the project's own checks and their bad cases
# Every step runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks VARIANT=$(VARIANT) THREADS=$(THREADS) BENCH_REPORT=build/signoff/trk-$(VARIANT)/report.json || status=1; \
	$(MAKE) -k own-checks-cases THREADS=$(THREADS) || status=1; \
	exit $$status

clean:
	rm -rf build/*
