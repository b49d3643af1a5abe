# PKTZ flow settings

export DESIGN_NAME     = pktz
export DESIGN_NICKNAME = pktz
export PLATFORM        = asap7

export PKTZ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PKTZ_FLOW  = $(PKTZ_ROOT)/flow

# Sources and constraints
export VERILOG_FILES ?= $(PKTZ_ROOT)/rtl/pktz_pkg.sv \
                        $(filter-out %/pktz_pkg.sv,$(sort $(wildcard $(PKTZ_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE          = $(PKTZ_ROOT)/constraints/pktz_flow.sdc
export PKTZ_SDC_DIR      = $(PKTZ_ROOT)/constraints
export ABC_CLOCK_PERIOD_IN_PS = 941
export LAYER_PARASITICS_FILE  = $(PKTZ_FLOW)/parasitics.tcl

# Libraries: LVT first, so flops and clock buffers are LVT, with SLVT for repair
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE     =

# Floorplan: 42% of the synthesized area, 1.8 wide to 1 tall
export CORE_UTILIZATION  = 42
export CORE_ASPECT_RATIO = 0.5556
export CORE_MARGIN       = 1.08
export EAST_STRIP_PCT    = 6
export POST_FLOORPLAN_TCL   = $(PKTZ_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(PKTZ_FLOW)/macros.tcl
export MACRO_HALO           = 2
export MACRO_ROWS_HALO_X    = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y    = $(MACRO_HALO)
export PDN_TCL              = $(PKTZ_FLOW)/pdn.tcl

# Macro rows
export MACRO_ROW_X       = 35
export MACRO_PIN_CHANNEL = 16
export PIN_CHANNEL_MAX_DENSITY = 70
export PLACED_UTILIZATION_MAX  = 50

# Pins
export FBUS_PIN_X   = 90
export FBUS_PIN_PITCH = 0.192
export RING_PIN_X   = 240
export RING_PIN_END = 265
export SCAN_PIN_END = 35

# Scan: chains by clock domain, in scan port order
export SCAN_CHAINS  = core_clk 13 fab_clk 2 ring_clk 1
export SCAN_EXCLUDE = \.(meta|held)(\[[0-9]+\])?\$$_

# Placement
# At a density of 0.55 the cells filled the central channel and left the
# corners east and west of the SRAM rows empty, and the router's markers of
# run r08 lay in the channel.
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(PKTZ_FLOW)/bands.tcl
export POST_GLOBAL_PLACE_TCL  = $(PKTZ_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(PKTZ_FLOW)/supplies.tcl

# Routing layers: M8 and M9 carry power alone
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Clock tree: SRAMs off the tree, then hung on it, gates balanced, repair
# The tree builder's default cluster diameter left leaves 54 um across in
# run r08, too wide for the 60 ps clock edge; leaves still over 45 ps are
# split after the tree.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER   = 20
export PRE_CTS_TCL            = $(PKTZ_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(PKTZ_FLOW)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PKTZ_FLOW_SDC          = $(SDC_FILE)
export PKTZ_SETUP_MARGIN      = 5
export PKTZ_HOLD_MARGIN       = 10
export PKTZ_CLOCK_LEAF_SLEW   = 45
export PKTZ_CLOCK_LEAF_SPAN   = 25

# Global route
export PRE_GLOBAL_ROUTE_TCL   = $(PKTZ_FLOW)/global_route_prepare.tcl
export PKTZ_ROUTE_CELL_PAD    = 1
export PKTZ_M2_ADJUSTMENT     = 0.5
export PKTZ_M3_ADJUSTMENT     = 0.35
export PKTZ_GRT_SETUP_MARGIN  = 40
# A 20 ps hold margin here found 12,338 endpoints under it, since the
# tree's repair leaves most short paths just over its 10 ps, and added about
# 100 buffers a minute; run r10 missed hold by 6.2 ps at FF with 10.
export PKTZ_GRT_HOLD_MARGIN   = 10
export PKTZ_GRT_SLEW_MARGIN   = 15
export PKTZ_GRT_CAP_MARGIN    = 10
export POST_GLOBAL_ROUTE_TCL  = $(PKTZ_FLOW)/global_route_report.tcl

# Detailed route: two passes for the first full run
# At 94,000 cells each pass of the router takes over an hour here, so the
# first full pass to GDS stops after the router's passes 0 and 1 (the setting
# is the last pass's index) and leaves the remaining violations to the
# sign-off report, antennas included.
export DETAILED_ROUTE_END_ITERATION  = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# Final report
export POST_FINAL_REPORT_TCL  = $(PKTZ_FLOW)/final_report.tcl
