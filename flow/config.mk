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

# Floorplan: the outline at RTL freeze, set explicitly
# The outline was first sized at 42% of the synthesized area, 1.8 wide to 1
# tall, with a 1.08 um margin: 314.93 x 175.935 um, core to 313.848 x
# 174.69 um on the row grid. It is now given as coordinates, so a change of
# synthesis settings cannot move it.
export DIE_AREA          = 0 0 314.93 175.935
export CORE_AREA         = 1.08 1.08 313.848 174.69
export OUTLINE_WIDTH     = 314.93
export OUTLINE_HEIGHT    = 175.935
export OUTLINE_ASPECT    = 1.8
export START_UTILIZATION_MAX = 45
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
# Scan flops replace plain flops at the floorplan, are stitched after global
# placement and ordered along the clock tree. A netlist that brings its own
# chains sets 0 and keeps their order.
export PKTZ_SCAN_INSERT = 1

# Placement
# At a density of 0.55 the cells filled the central channel and left the
# corners east and west of the SRAM rows empty, and the router's markers of
# run r08 lay in the channel. At 0.45 the cells of run r11 still took only
# 31% of the core outside the SRAMs at placement, so the placer packed them
# to 45% around the channel and left the corners north and south of the east
# end, and west of the rows, empty, while the router's markers lay in the
# packed band. 0.36 is the placed share with room for the tree's and the
# repairs' cells (34% at global route in r11).
export PLACE_DENSITY          = 0.36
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
export PKTZ_CLOCK_LEAF_SPREAD = 60
export PKTZ_CLOCK_LEAF_REACH  = 20
export PKTZ_SCAN_END_WINDOW   = 8
export PKTZ_SRAM_CLOCK_PASSES = 6
export PKTZ_SRAM_CLOCK_LEAD   = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL   = $(PKTZ_FLOW)/global_route_prepare.tcl
export PKTZ_ROUTE_CELL_PAD    = 1
export PKTZ_ROUTE_DENSE_CELLS = OA22x2 OAI22x1 OA211x2 ICGx1 BUFx12
export PKTZ_ROUTE_DENSE_PAD   = 2
export PKTZ_M2_ADJUSTMENT     = 0.5
export PKTZ_M3_ADJUSTMENT     = 0.35
export PKTZ_GRT_SETUP_MARGIN  = 40
# A 20 ps hold margin here found 12,338 endpoints under it, since the
# tree's repair leaves most short paths just over its 10 ps, and added about
# 100 buffers a minute; run r10 missed hold by 6.2 ps at FF with 10.
export PKTZ_GRT_HOLD_MARGIN   = 10
# The extracted wires of run r11 had up to 1.44 times the capacitance that
# the layer values give on the same routes, and 17 pins that the repair had
# left under 272 ps reached up to 0.359 ns. At 30% the repair aims at 224 ps.
export PKTZ_GRT_SLEW_MARGIN   = 30
export PKTZ_GRT_CAP_MARGIN    = 10
export POST_GLOBAL_ROUTE_TCL  = $(PKTZ_FLOW)/global_route_report.tcl
# Early clock derate and hold margin of the last hold repair after global
# routing (flow/global_route_report.tcl); the constraints' own early derate
# is 0.95, and 0.836 is 0.95 x 0.88. On run r16's worst path the derate
# took 3.9 ps more off the launch clock than routing did, while the routed
# capture clock came 3.7 ps later and the data 4.2 ps sooner than the
# estimate: the routed slack was 4 ps under the derated one, so the margin
# is 10 ps.
export PKTZ_GRT_HOLD_CLOCK_DERATE  = 0.836
export PKTZ_GRT_DERATED_HOLD_MARGIN = 10

# Detailed route: to convergence, then antenna repair
# Passes 0 to 2 of the router rip up every net and took about 70 minutes each
# in run r11; later passes only mend markers.
# The flow's defaults apply: up to 64 passes, a marker report every fifth,
# and up to five rounds of antenna repair with a route after each.

# Repair after routing
# Repair on the extracted routed block, then a route of the changed nets
# alone, with every other net held as fixed special wiring (flow/eco.tcl).
# On run r16's block a plain incremental route of the 320 changed nets held
# 30.7 GB a fifth of the way through its first pass and was stopped; held,
# the first pass took 2.8 minutes at 13 GB. Rounds of at most
# PKTZ_ECO_ROUND_PASSES passes each route the nets without wiring; the nets
# in a marker of the router, or, once it ends clean, of its checker, go to
# the next round, at most PKTZ_ECO_ROUTE_ROUNDS rounds.
export PKTZ_ECO               = 1
# Holding a net clears its route guides (the router stops, DRT-0153, on a
# special net with guides), and the router leaves a net without guides
# unrouted: run r19's rounds 2 to 5 left 862 of the 3,227 nets routed here
# without wiring. Held nets now get their guides back with their wiring, and
# a round stops on a net to route without guides or left without wiring.
# Six rounds with every held net special (run r20) did not converge (550,
# 368 and 478 checker markers on the nets routed here); with the nets near
# the router FIXED, round 1 took 64.5 minutes (run r21).
export PKTZ_ECO_ROUTE_ROUNDS  = 6
# Held nets with wiring where the router will work (the route guides of the
# nets to route, and the release areas) stay ordinary nets with FIXED wiring,
# which the router checks its new wires against with every rule
# (flow/eco_lib.tcl, eco_hold_nets)
export PKTZ_ECO_HOLD_FIXED    = 1
export PKTZ_ECO_ROUND_PASSES  = 8
# In run r17 (cells only, held nets named in markers cleared) three M2
# shorts between new nets and held wires moved from net to net over two
# rounds. Held nets with M1 to M3 wiring within this many um of a new or
# changed cell are routed again with the changed nets.
export PKTZ_ECO_RELEASE_MARGIN = 0.5
# Held nets with wiring within this many um of a marker, on its layer and
# the layers next to it, are routed again with the marker's nets in the
# next round.
export PKTZ_ECO_MARKER_MARGIN = 0.75
# A marker of the router's checker is one that the router does not see
# against held wiring, so each net routed again may make another: in the
# first run of a2babfc, 2,778 nets routed again gave 480 such markers. Only
# held nets within this many um of the marker go with its two nets.
export PKTZ_ECO_CHECK_MARGIN  = 0
# The router's checker runs on the released block in vertical strips of
# this many um to bound its memory (18.5 GB on run r18's block in 55 um
# strips; 26.4 GB for the whole block at once).
export PKTZ_ECO_CHECK_STRIP   = 55
export PKTZ_ECO_SLEW_MARGIN   = 5
# Port registers earlier than their clock's mean arrival by more than this
# share of the period at SS (sign-off's bound is 5%) get their leaf delayed
# by buffers of this cell in front of its driver, at most this many a leaf
# (flow/eco_ports.tcl). The ports are those with budgets.
export PKTZ_ECO_PORT_SKEW_PCT    = 4.25
export PKTZ_ECO_PORT_SKEW_BUFFER = BUFx2_ASAP7_75t_L
export PKTZ_ECO_PORT_SKEW_DELAYS = 3
export PKTZ_ECO_PORT_SKEW_PORTS = s_raster_* m_packet_* fbus_* ring_i_* ring_o_* ring_node_id*
# A clock leaf with a clock pin over this slew (ps) at SS on the routed
# block's extraction gets a buffer of this cell in the middle of its loads
# over it (flow/eco_clock_slew.tcl). Sign-off's limit is 60 ps at TT, and
# the slow corner read 1.06 to 1.14 times the typical on run r29's slowest
# clock pins.
export PKTZ_ECO_CLOCK_SLEW        = 55
export PKTZ_ECO_CLOCK_SLEW_BUFFER = BUFx4_ASAP7_75t_L

# Final report
export POST_FINAL_REPORT_TCL  = $(PKTZ_FLOW)/final_report.tcl
