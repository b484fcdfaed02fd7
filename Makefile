FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON    ?= python3

ROOT  := $(CURDIR)
ORFS  := $(MAKE) --no-print-directory -C $(FLOW_HOME)
SLICE := $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/eor_slice/config.mk NUM_CORES=$(NUM_CORES)
TOP   := $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/eor_top/config.mk NUM_CORES=$(NUM_CORES)

SLICE_RESULTS := build/eor_slice/results/asap7/eor_slice/base
TOP_RESULTS   := build/eor_top/results/asap7/eor_top/base

.PHONY: all check test-model bench mutants slice-place slice-gpl slice-abstract-place top-synth top-place \
        early floorplan-check pin-order model signoff clean

all: signoff

# CI SUITE
check:
	$(PYTHON) scripts/run_checks.py

test-model:
	$(PYTHON) -m pytest -q tests

bench:
	signoff run signoff/eor_top.toml --only lock,design,bench --out build/check/top_bench
	signoff run signoff/eor_slice.toml --only lock,design,bench --out build/check/slice_bench

mutants:
	signoff run signoff/eor_top.toml --only mutants --out build/check/top_mutants
	signoff run signoff/eor_slice.toml --only mutants --out build/check/slice_mutants

# SLICE FLOW
slice-gpl:
	$(SLICE) do-yosys-canonicalize do-yosys do-synth floorplan
	$(SLICE) $(ROOT)/$(SLICE_RESULTS)/3_3_place_gp.odb

slice-place:
	$(SLICE) place

# TOP FLOW
top-synth:
	$(TOP) synth

top-place:
	$(TOP) place

pin-order:
	$(PYTHON) flow/eor_top/pin_order.py > flow/eor_top/pin_order.txt

# MODEL CHECKING (outside CI)
model:
	$(MAKE) -C model/murphi

clean:
	rm -rf build/*
