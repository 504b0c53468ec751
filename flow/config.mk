# ==============================================================================
# config.mk -- ORFS settings for arneb_sru
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = arneb_sru
export DESIGN_NICKNAME = arneb_sru
export PLATFORM        = ihp-sg13g2

# Thread count is fixed, so that placement and repair repeat run to run.
export NUM_CORES       = 6

# ------------------------------------------------------------------------------
# Design and views
# ------------------------------------------------------------------------------

# VERILOG_FILES comes from design.json through the top-level Makefile.
# FUNC_SDC outlives SDC_FILE, which the flow unsets before the clock tree.
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc

# scan_en stays free in the flow's timing (see the SDC), so that its net is
# buffered like any other and shift paths get hold repair.
export FLOW_SCAN_FREE = 1
export SDC_FILE = $(FUNC_SDC)

SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Non-empty, so that read_slang takes every Liberty cell (pads, SRAMs, the
# clock gate) as a black box rather than a module of the same name.
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Repair and timing at both corners, the SRAM and pad views included.
export CORNERS = slow fast

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 7500

# The speed script maps slower logic on this kit than the area script does,
# whose own passes are delay-driven.
export ABC_AREA = 1

# ABC leaves about one buffer per logic cell here; placement repairs the nets.
export REMOVE_ABC_BUFFERS = 1

# Radix-4 Booth multipliers. The interpolator and echo multiplies are the
# deepest logic, and with them 72 endpoints came within 0.3 ns after
# placement instead of 340, for 0.1% less cell area.
export SYNTH_ARGS = -booth

# The canonicalize hook also infers the clock gates (flow/synth_gate.tcl).
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# Pads must never stand in for buffers (RSZ-2001 in placement).
export DONT_USE_CELLS += sg13g2_IOPad*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# DIE_AREA and CORE_AREA, derived by flow/outline.tcl from the netlist
-include $(OUTLINE_MK)

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_keep.tcl
export FOOTPRINT_TCL     = $(FLOW_DIR)/pads.tcl

# Every port already has its pad cell, which no buffer may precede.
export DONT_BUFFER_PORTS = 1

# Tracks on the cells' own grid; the platform's miss it on Metal1 to Metal5.
export MAKE_TRACKS   = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Scan flops replace plain ones before the grid exists (scan_replace crashes after).
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 40 40

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Chains are stitched by location once the cells have a first placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# The forwarded-clock delay cells are held through the placer's buffer
# removal, and the transmit and VCXO launch cells are moved to their pads
# before legalization.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_keep.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_cells.tcl

export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# Cells fill the free core at about two thirds; the engine channels stay loose.
export PLACE_DENSITY = 0.62

# Routed wires load their drivers more than the placement estimate: after
# detailed routing 29 pins were up to 30% over the Liberty slew limit (the
# SRAM data pins' 0.6 ns among them). Buffering therefore works to 80% of
# the slew and capacitance limits.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# The stock metrics reports cost about half a minute a stage; the project's
# own checks report timing after placement.
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree's cells follow from its loads (specification, clock tree section).
# Liberty's fanout limit of 8 binds the tree too: a leaf takes at most eight
# register clock pins within 50 um, about 35 fF, which sg13g2_buf_4 drives.
# The trunk, and the root of every tree including those behind the clock
# gates, is sg13g2_buf_8 every 100 um. The SRAM clocks and the clock gates
# are clustered the same way, eight within 50 um. The builder's dummy loads,
# which balance its branches with cells that drive nothing, are left out.
# CTS_ARGS replaces the flow's own argument list.
CTS_CLUSTER_SIZE     = 8
CTS_CLUSTER_DIAMETER = 50
CTS_BUF_DISTANCE     = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -root_buf sg13g2_buf_8 -buf_list sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
  -macro_clustering_size $(CTS_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $(CTS_CLUSTER_DIAMETER)

# Each clock gate is copied until a copy clocks at most 16 registers within
# 100 um, and each is placed at the centre of its registers, before the tree
# is built.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# Timing is repaired in POST_CTS_TCL, after the port branches and the
# core_clk balance, once the SDC has been read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

export HOLD_SLACK_MARGIN = 0.03

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Layers and capacity come from FASTROUTE_TCL. The congestion picture is
# written while the router's grid is still in memory.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl

# Antenna repair after routing runs in POST_DETAIL_ROUTE_TCL, which makes
# room for the diodes among the fill cells.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL        = $(FLOW_DIR)/post_route.tcl
