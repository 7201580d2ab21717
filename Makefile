# kenyaite-noc build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
THREADS := 8
OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS := yosys -q
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

include flow/flow.mk

.PHONY: all quad top ci-place check-floorplan check-floorplan-top check-floorplan-faults
all: quad top
quad: build/noc_quad/3_place.odb build/noc_quad/3_place.png build/noc_quad/reports/3_place_congestion.txt
top: build/kenyaite_noc/3_place.odb build/kenyaite_noc/3_place.png build/kenyaite_noc/reports/3_place_congestion.txt

# CI: the partition through placement, then its floorplan, scan and
# constraint targets
ci-place: check-floorplan

check-floorplan: build/noc_quad/3_place.odb
	$(call check_floorplan,noc_quad,build/noc_quad/3_place.odb,)

check-floorplan-top: build/kenyaite_noc/3_place.odb
	$(call check_floorplan,kenyaite_noc,build/kenyaite_noc/3_place.odb,)

# Each case breaks one target on the placed partition in memory, and the
# check must reject it for that target.
check-floorplan-faults: build/noc_quad/3_place.odb
	@for fault in tests/cases/floorplan_*.tcl; do \
	  target=$$(sed -n '1s/^# Deliberate fault for \([a-z_]*\):.*/\1/p' $$fault); \
	  log=build/noc_quad/logs/fault_$$(basename $$fault .tcl).log; \
	  $(call check_floorplan_command,noc_quad,build/noc_quad/3_place.odb,$$fault) > $$log 2>&1 || true; \
	  if grep -q "FLOORPLAN FAIL $$target:" $$log; then \
	    echo "rejected $$fault: $$(grep -m1 "FLOORPLAN FAIL $$target:" $$log)"; \
	  else \
	    echo "not rejected for $$target: $$fault, see $$log"; exit 1; \
	  fi; \
	done

# Sign-off command, every landing
# Each run gets its own folder, because a run empties the one it writes.
SIGNOFF_CORES := 8
.PHONY: ci function early model

ci: function ci-place check-floorplan-faults early

function:
	signoff run signoff/kenyaite_noc.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/kenyaite_noc.function
	signoff run signoff/noc_quad.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/noc_quad.function

early: build/noc_quad/3_place.odb build/kenyaite_noc/1_synth.v
	signoff run signoff/noc_quad.toml --early build/noc_quad/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/noc_quad.early
	signoff run signoff/kenyaite_noc.toml --early build/kenyaite_noc/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/kenyaite_noc.early

# Protocol and reference models, outside CI
model:
	$(MAKE) -C model
