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
        top-final handoff handoff-reports power-sources pin-order model signoff signoff-slice signoff-top \
        own-checks $(OWN_CHECKS) clean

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

# The ECO stage repairs the routed database before the finish stage: eor_eco.tcl chooses the
# swaps on extracted wires and eor_eco_apply.tcl applies them to a fresh copy.
slice-final:
	$(SLICE) route
	$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/scripts/eor_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/scripts/eor_eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	$(SLICE) finish

# One corner a session, so that each view keeps its own clock-to-output. The
# slow session also writes the LEF that all four placements share.
SLICE_CORNERS := slow fast typical
slice-abstract: slice-final
	$(foreach corner,$(SLICE_CORNERS),$(SLICE) run CORNERS=$(corner) EOR_WRITE_LEF=$(if $(filter slow,$(corner)),1,0) \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eor_abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$(corner) &&) true

# The top needs the slice's views, and builds the slice only when they are missing, so that
# the top can be rebuilt while the slice's sign-off reads its results.
SLICE_VIEWS := $(SLICE_RESULTS)/eor_slice_typical.lib
$(SLICE_VIEWS):
	$(MAKE) slice-abstract

# TOP FLOW
top-synth: $(SLICE_VIEWS)
	$(TOP) synth

top-place: $(SLICE_VIEWS)
	$(TOP) place

# The same ECO stage as the slice's, on the top's routed database.
top-final: $(SLICE_VIEWS)
	$(TOP) route
	$(TOP) run RUN_SCRIPT=$(ROOT)/flow/scripts/eor_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(TOP) run RUN_SCRIPT=$(ROOT)/flow/scripts/eor_eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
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
	rm -f $(HANDOFF)/eor_slice_*.sdc $(HANDOFF)/eor_top_*.sdc $(HANDOFF)/eor_slice_budgets.txt
	$(foreach corner,SS FF,$(foreach mode,func shift, \
	  $(SLICE) run RUN_SCRIPT=$(ROOT)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=8_handoff_$(mode)_$(corner) \
	    EOR_HANDOFF_CORNER=$(corner) EOR_HANDOFF_SDC=$(ROOT)/flow/eor_slice/$(mode).sdc \
	    EOR_HANDOFF_OUT=$(ROOT)/$(HANDOFF)/eor_slice_$(mode)_$(corner).sdc \
	    $(if $(filter func_SS,$(mode)_$(corner)),EOR_HANDOFF_BUDGETS=$(ROOT)/$(HANDOFF)/eor_slice_budgets.txt) && \
	  $(TOP) run RUN_SCRIPT=$(ROOT)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=8_handoff_$(mode)_$(corner) \
	    SLICE_LIB_SLOW=$(ROOT)/$(SLICE_RESULTS)/eor_slice_slow.lib \
	    EOR_HANDOFF_CORNER=$(corner) EOR_HANDOFF_SDC=$(ROOT)/flow/eor_top/$(mode).sdc \
	    EOR_HANDOFF_OUT=$(ROOT)/$(HANDOFF)/eor_top_$(mode)_$(corner).sdc &&)) true
	cp flow/eor_top/pin_order.txt $(HANDOFF)/

# SIGN-OFF
# The slice's run goes beside the top's flow. The top's run goes after both, since its levels
# check reads the slice's run, and the own checks beside it. Every step runs, and the target
# fails at the end if any failed.
SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 8
CHECK_JOBS ?= 4
signoff:
	rm -f $(SLICE_VIEWS)
	$(MAKE) $(SLICE_VIEWS)
	$(MAKE) signoff-slice & slice=$$!; \
	$(MAKE) handoff; top=$$?; \
	wait $$slice; slice=$$?; \
	$(MAKE) -k -j $(CHECK_JOBS) own-checks & checks=$$!; \
	$(MAKE) signoff-top SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS); signoff=$$?; \
	wait $$checks; checks=$$?; \
	$(MAKE) handoff-reports; reports=$$?; \
	echo "make signoff: slice sign-off $$slice, hand-off $$top, top sign-off $$signoff, own checks $$checks, reports $$reports"; \
	test $$slice -eq 0 -a $$top -eq 0 -a $$signoff -eq 0 -a $$checks -eq 0 -a $$reports -eq 0

signoff-slice:
	signoff run signoff/eor_slice.toml -j $(SIGNOFF_JOBS)

# The bump feed points that the top's grid script writes must equal the
# committed copy that the top's configuration includes.
POWER_SOURCES := signoff/eor_top.sources.toml
power-sources:
	{ echo "# Generated by flow/eor_top/pdn.tcl, which places the bumps, and copied here by 'make power-sources'."; \
	  echo "# Three feed points on each of the two M9 straps under every bump's 16 um pad."; \
	  cat $(TOP_RESULTS)/power_sources.toml; } > $(POWER_SOURCES)

signoff-top:
	tail -n +3 $(POWER_SOURCES) | cmp - $(TOP_RESULTS)/power_sources.toml
	signoff run signoff/eor_top.toml -j $(SIGNOFF_JOBS)

# The flat timing and IR reports join the hand-off once the sign-off runs and our own
# scripts have written them.
REPORTS := $(HANDOFF)/reports
handoff-reports:
	mkdir -p $(REPORTS)/flat_timing $(REPORTS)/ir
	cp build/own_checks/flat_timing.txt $(REPORTS)/flat_timing/summary.txt
	for run in build/own_checks/flat_timing/*_*; do \
	  mkdir -p $(REPORTS)/flat_timing/$$(basename $$run) && cp $$run/*.rpt $(REPORTS)/flat_timing/$$(basename $$run)/ || exit 1; \
	done
	for level in eor_slice eor_top; do for rail in VDD VSS; do \
	  cp build/signoff/$$level/ir/$$rail.log $(REPORTS)/ir/$${level}_$$rail.log && \
	  cp build/signoff/$$level/ir/$$rail.voltage.csv $(REPORTS)/ir/$${level}_$$rail.voltage.csv || exit 1; \
	done; done

# Each own check is a target of its own, so that make -j runs them side by side.
OWN_CHECKS := check-flat check-skew check-slvt check-channels check-pin-order check-scan-slice \
              check-scan-top check-reset-x check-clock-slew
own-checks: $(OWN_CHECKS)

# Flat timing keeps its verdict lines for the hand-off.
check-flat:
	mkdir -p build/own_checks
	$(PYTHON) scripts/flat_timing.py > build/own_checks/flat_timing.txt; status=$$?; \
	cat build/own_checks/flat_timing.txt; exit $$status
check-skew:
	$(PYTHON) scripts/port_skew.py
check-slvt:
	$(PYTHON) scripts/slvt_share.py
check-channels:
	$(PYTHON) scripts/check_channels.py
check-pin-order:
	$(PYTHON) scripts/check_pin_order.py $(TOP_RESULTS)/6_final.odb
check-scan-slice:
	$(PYTHON) scripts/scan_flush.py --level eor_slice
check-scan-top:
	$(PYTHON) scripts/scan_flush.py --level eor_top
check-reset-x:
	$(PYTHON) scripts/reset_x_sim.py
# The sign-off command's electrical check passes the slice's clock nets over the SDC's
# clock-path limit, so this check stands in for that part.
check-clock-slew:
	$(PYTHON) scripts/clock_slew.py

pin-order:
	$(PYTHON) flow/eor_top/pin_order.py

# MODEL CHECKING (outside CI)
model:
	$(MAKE) -C model/murphi

clean:
	rm -rf build/*
