export PLATFORM         = asap7
export DESIGN_NAME      = eor_top
export DESIGN_NICKNAME  = eor_top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW     := $(PROJECT_ROOT)/flow/eor_top

export WORK_HOME ?= $(PROJECT_ROOT)/build/eor_top
export NUM_CORES ?= 4

# SLICE ABSTRACT
# One LEF serves all four placements. The Liberty views are the slice flow's, one per corner.
# At the slow corner the flow reads the budget view, in which the slice uses its whole 394 ps
# and the clock terms, so that repair holds the top to its 449 ps on every boundary path.
SLICE_ABSTRACT_DIR ?= $(PROJECT_ROOT)/build/eor_slice/results/asap7/eor_slice/base
SLICE_LEF          ?= $(SLICE_ABSTRACT_DIR)/eor_slice.lef
SLICE_LIB_SLOW     ?= $(SLICE_ABSTRACT_DIR)/eor_slice_slow_budget.lib
SLICE_LIB_FAST     ?= $(SLICE_ABSTRACT_DIR)/eor_slice_fast.lib

export ADDITIONAL_LEFS += $(SLICE_LEF)
export ADDITIONAL_LIBS += $(SLICE_LIB_SLOW)
export ADDITIONAL_GDS  += $(SLICE_ABSTRACT_DIR)/6_final.gds

# The slice's mean register arrival at each corner in ps, as its abstract run logs it. The top
# drives each slice clock pin early by this much.
SLICE_LOGS := $(wildcard $(SLICE_ABSTRACT_DIR)/../../../../logs/asap7/eor_slice/base/*.log $(SLICE_ABSTRACT_DIR)/*.log)
slice_insertion = $(lastword $(shell grep -h "$(1) insertion delay of core_clk" $(SLICE_LOGS) /dev/null 2>/dev/null | awk '{print $$(NF-1)}'))
export EOR_SLICE_INSERTION_SLOW ?= $(call slice_insertion,slow)
export EOR_SLICE_INSERTION_FAST ?= $(call slice_insertion,fast)

# SYNTHESIS
# eor_slice is a black box read from its Liberty. Its RTL stays out of the list, because slang
# still looks for the SRAM macros inside a blackboxed module.
TOP_MODULES = eor_top eor_apb_if eor_core_regs eor_epoch_ctrl eor_table_writer eor_slice_counters \
              eor_secded_enc64 eor_secded_enc128 eor_sync eor_reset_sync eor_clock_gate
export VERILOG_FILES      ?= $(foreach module,$(TOP_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(TOP_FLOW)/func.sdc
export EOR_SCAN_EN_FREE    = 1
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT

# The stock adder map builds the 32-bit counters as ripple chains of HAxp5, 315 ps over the
# period before any wire. Left to ABC, they close with margin.
export ADDER_MAP_FILE     :=

# The platform assigns DONT_USE_CELLS after this file is read, so it is overridden here.
# DFFHQx4 has no scan twin. ICG cells stay usable as instances, which the clock gate wrappers keep.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)

# FLOORPLAN
# The outline follows the abstract: two slices and a 50 um spine across, with a 1.08 um core
# margin, and the north strip, two slices, a 12 um channel and a 15 um south strip down.
# Until the abstract exists, the planned slice of 142 x 174 um stands in.
export EOR_NORTH_STRIP ?= 20
SLICE_SIZE := $(or $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_LEF) 2>/dev/null),142 174)
export DIE_AREA  := $(shell echo $(SLICE_SIZE) | awk '{printf "0 0 %.3f %.3f", 2 * 1.08 + 2 * $$1 + 50, $(EOR_NORTH_STRIP) + 2 * $$2 + 12 + 15}')
export CORE_AREA := $(shell echo $(DIE_AREA) | awk '{printf "1.08 1.08 %.3f %.3f", $$3 - 1.08, $$4 - 1.08}')

# Rows stop 2 um short of the slices, which keeps cells off their pin faces.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/eor_top_scan_swap.tcl
export IO_CONSTRAINTS      = $(TOP_FLOW)/io.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# M7 stays clear of the slices' side edges, where its vias to M6 overlap the slice pins. Global
# route and its repair run without the keep-out. With it, global route took a detour on the
# clock net to gen_result[0]'s gate that read 64 ps more delay at FF, and its hold repair met
# 540 short endpoints instead of 312 (top-keepout-1).
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/eor_top_route_keepout.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.60
# Routability mode inflates cells where it estimates congestion, which here is the north strip
# and the spine's northern corners. It pushed the gates that the fence keeps out of the strip's
# register rows far from their registers, and global routing then overflowed at the near slices'
# inner corners.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/eor_top_scan_stitch.tcl

# Gates that feed the fenced port registers are left by the global placer on the near slices,
# just under the fence, up to 30 um from the nearest free row. The stock reach is 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 250}

# CLOCK TREE
# Repair waits for the tree hook, which reads the SDC again so that the port budgets count from
# the built tree. SDC_FILE is unset by then.
export EOR_FLOW_SDC           = $(SDC_FILE)
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/scripts/eor_top_cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/eor_top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
# Extraction at sign-off read up to 22 ps less slack and 50% more slew on long spine wires than
# the global-route estimates that repair works from.
export SETUP_SLACK_MARGIN     = 30
export SLEW_MARGIN            = 20

# ECO
# The ECO stage first brings the top's port registers together and the slices' feeds level
# with them on the extracted wires (eor_eco_clock.tcl).
export EOR_ECO_CLOCK_ALIGN = 1
# In the sixth clean rebuild flat timing read a hold path from u_slice0 into res0 at -3.4 ps
# at FF, where this stage's worst hold was +0.65 ps, so the stage works to 10 ps.
export EOR_ECO_HOLD_MARGIN = 10

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/eor_top_final_pre.tcl
