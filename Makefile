FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON    ?= python3

ROOT  := $(CURDIR)
ORFS  := $(MAKE) --no-print-directory -C $(FLOW_HOME)
SLICE := $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/eor_slice/config.mk NUM_CORES=$(NUM_CORES)
TOP   := $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/eor_top/config.mk NUM_CORES=$(NUM_CORES)

SLICE_RESULTS := build/eor_slice/results/asap7/eor_slice/base
TOP_RESULTS   := build/eor_top/results/asap7/eor_top/base

.PHONY: all check test-model bench mutants slice-place slice-final slice-abstract top-synth top-place \
        top-final handoff pin-order model signoff signoff-slice signoff-top own-checks clean

all: handoff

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

slice-final:
	$(SLICE) finish

# One corner a session, so that each view keeps its own clock-to-output. The
# slow session also writes the LEF that all four placements share.
SLICE_CORNERS := slow fast typical
slice-abstract: slice-final
	$(foreach corner,$(SLICE_CORNERS),$(SLICE) run CORNERS=$(corner) EOR_WRITE_LEF=$(if $(filter slow,$(corner)),1,0) \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eor_abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$(corner) &&) true

# TOP FLOW
top-synth: slice-abstract
	$(TOP) synth

top-place: slice-abstract
	$(TOP) place

top-final: slice-abstract
	$(TOP) finish

# HAND-OFF VIEWS
HANDOFF := build/handoff
handoff: top-final
	mkdir -p $(HANDOFF)
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/eor_slice.gds
	cp $(SLICE_RESULTS)/eor_slice.lef $(SLICE_RESULTS)/eor_slice_*.lib $(HANDOFF)/
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/eor_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/eor_slice.spef
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/eor_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/eor_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/eor_top.spef
	cp flow/eor_slice/func.sdc $(HANDOFF)/eor_slice_func.sdc
	cp flow/eor_slice/shift.sdc $(HANDOFF)/eor_slice_shift.sdc
	cp flow/eor_top/func.sdc $(HANDOFF)/eor_top_func.sdc
	cp flow/eor_top/shift.sdc $(HANDOFF)/eor_top_shift.sdc
	cp flow/eor_top/pin_order.txt $(HANDOFF)/

# SIGN-OFF
# The slice first, since the top's levels check reads the slice's run.
signoff: handoff
	$(MAKE) signoff-slice signoff-top own-checks

signoff-slice:
	signoff run signoff/eor_slice.toml -j $(NUM_CORES)

signoff-top:
	signoff run signoff/eor_top.toml -j $(NUM_CORES)

own-checks:
	$(PYTHON) scripts/flat_timing.py
	$(PYTHON) scripts/port_skew.py
	$(PYTHON) scripts/slvt_share.py
	$(PYTHON) scripts/check_channels.py
	$(PYTHON) scripts/check_pin_order.py $(TOP_RESULTS)/6_final.odb
	$(PYTHON) scripts/scan_flush.py --level eor_slice
	$(PYTHON) scripts/scan_flush.py --level eor_top
	$(PYTHON) scripts/reset_x_sim.py

pin-order:
	$(PYTHON) flow/eor_top/pin_order.py > flow/eor_top/pin_order.txt

# MODEL CHECKING (outside CI)
model:
	$(MAKE) -C model/murphi

clean:
	rm -rf build/*
