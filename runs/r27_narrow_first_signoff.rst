Run r27: the narrow outline routed and judged, one port register skew miss
==========================================================================

Run r27 (commit 676e652) is ``make narrow-signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` in the build folder where the narrow outline's
stages through global route were current (global route run again with the
derated hold repair; README, Narrow outline). Every stage of the first
outline and the narrow stages through global route printed "unchanged"; the
narrow router, the repair after routing, the final stage, the views, the
own checks, sign-off and the views' read-back ran. The router had been
started on its own first with ``make narrow-route`` at the same commit, with
nothing else of size beside it; the sign-off make found its manifest
current.

Stages
------

==================  ===========  ===========  =====================================
Stage               Time         Peak         Result
==================  ===========  ===========  =====================================
route (12 threads)  1 h 21 min   31.3 GB      0 violations after 6 passes (30,566,
                                              3,061, 1,686, 33, 3, 0); wire
                                              1,136,640 um; 0 antenna violations
repair after        2.5 min      1.9 GB       nothing to repair: routed block
routing                                       passed on (below)
final               7.1 min      --           6_final.odb, GDS
views               13.4 min     --           hand-off views at SS, TT and FF
own checks          8.7 min      --           10 of 10 passed (below)
sign-off            23.8 min     --           SIGNOFF FAIL, clocks only (below)
read-back           4.6 min      --           13 of 13 and its bad cases passed
==================  ===========  ===========  =====================================

The repair stage read the routed block's extraction under the flow
constraints::

    ECO: slow setup    6.01 ps, hold   30.55 ps, hold TNS     0.00 ps
    ECO: fast setup  295.77 ps, hold    6.94 ps, hold TNS     0.00 ps
    ECO: 0 slew and 0 capacitance violations
    ECO: no violation on the routed block's extraction, 5_3_fillcell.odb passed on unchanged

Own checks
----------

The narrow final check (``make narrow-check-final``) passed every item:
outline 296.030 x 175.935 um at 1.683 to 1, starting utilization 44.4% of
51,018 um2, macros flush in their rows with pins on the M4 tracks, 1,792
signal pins on their sides, the 544 bus bits in line, pin channels 25.2%
to 38.6% full, the 16 chains (20,444 scan flops), legal placement, SLVT
share 5.6% of 91,336 instances, routed instances 91,336 (91,320 cells and
16 macros). ``make check-narrow`` on the two routed blocks passed: 298
west, 545 north and 654 south pins at the same shapes and coordinates, 295
east pins moved in by 18.900 um (6.00% of the first outline's width) at the
same y, in the same order and spacing, and the 16 macros at the same place
and orientation. The scan shift of the narrow final netlist, the
four-state reset and each bad case passed.

Sign-off
--------

From build/signoff/pktz_narrow of run r27::

    SIGNOFF FAIL pktz_narrow (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed both of its items against the first outline's final
block (logic: 0 changes; pin order: 0 changes). Routing (0 opens, 0 shorts,
0 rule violations), DRC (0 markers on the deck's sampled windows), LVS,
slack (36 of 36), electrical, IR (VDD 1.18%, VSS 1.01%), power (123.3 mW
at TT on the workload, 96.2 of it the SRAMs'), placement, macros, grid,
crossings, equivalence, bench, gate simulation, coverage and mutants
passed, and the goals, among them the die area of 52,082 um2 (at most
52,200). The one failing item::

    fail port_skew/func/SS/core_clk: 0.051774 ns (at most 0.04705),
         u_output.m_packet_tdata[15]$_DFF_P_/CLK at 0.37, mean 0.4217; 2 of 597 port registers over

It passes at TT (37.5 ps) and FF (29.8 ps). The worst setup and hold path
of each mode and corner (timing/MODE/CORNER/setup.rpt and hold.rpt):

=====  ======  =====  =========  ==================================================
Mode   Corner  Check  Slack      Path (start to end)
=====  ======  =====  =========  ==================================================
func   SS      setup  +6.0 ps    u_config.dec_read_hot[86] to
                                 u_config.read_value[23]
func   SS      hold   +30.5 ps   u_rotator.rot_data[208] to
                                 u_header.beat_data[211]
func   TT      setup  +237.4 ps  scan_in[7] to u_ingress.cut_pos[21]
func   TT      hold   +16.7 ps   u_rotator.rot_data[208] to
                                 u_header.beat_data[211]
func   FF      setup  +302.4 ps  scan_in[7] to u_ingress.cut_pos[21]
func   FF      hold   +6.9 ps    u_ingress.cut_pos[54] to u_ingress.cut_pos[50]
shift  SS      setup  +90.3 ps   core_rst_n to
                                 u_config.g_stream[6].u_seq_gate.u_icg
shift  SS      hold   +30.5 ps   u_rotator.rot_data[208] to
                                 u_header.beat_data[211]
shift  TT      setup  +266.1 ps  core_rst_n to
                                 u_config.g_stream[6].u_seq_gate.u_icg
shift  TT      hold   +16.7 ps   u_rotator.rot_data[208] to
                                 u_header.beat_data[211]
shift  FF      setup  +363.3 ps  core_rst_n to
                                 u_config.g_stream[6].u_seq_gate.u_icg
shift  FF      hold   +6.9 ps    u_ingress.cut_pos[54] to u_ingress.cut_pos[50]
=====  ======  =====  =========  ==================================================

Register names are given without their cell suffix. Against the first
outline (run r25: setup +41.3 ps at SS, hold +10.9 ps at FF) the narrow
outline has 35 ps less setup slack at SS, on a configuration read path: the
configuration unit sits in the east end, which lost 18.9 um. The views'
read-back gave sign-off's setup and hold slack in both modes at every
corner from the hand-off constraints, netlist and SPEF.

Cause of the port register skew miss
------------------------------------

Read on r27's final block with its extraction at SS, in a scratch session
with the mean from the same arrival measure that sign-off uses (421.7 ps,
equal to sign-off's), the registers at the ``m_packet_`` and ``s_raster_``
ports arrive from 370.0 to 435.5 ps. Two lie apart from the rest:

* ``u_output.m_packet_tdata[15]`` at 370.0 ps (51.8 ps before the mean),
  on ``clknet_1_0__leaf_u_output.out_clk``, a net one level above the
  leaves of the output clock gate's tree, which drives 6 other pins;
* ``u_output.m_packet_tdata[175]`` at 370.8 ps (51.0 ps before it), alone
  on ``clkbuf_leaf_split_87``, a copy of its leaf buffer made by the leaf
  split after the tree.

The next earliest, the registers on the leaves of the same gate, arrive at
395.5 ps and later, 26 ps before the mean. In the first outline (run r25)
the earliest port registers, on ungated leaves near the east edge, arrive
38.9 ps before a mean of 404.6 ps. The narrow outline's tree, built
anew in the narrower core, has a mean 17 ps later, and its two outliers
sit one buffer level above their neighbours; whether the first outline's
tree has such registers was not read.

Fix
---

The repair after routing gains a step (flow/eco_ports.tcl): on the routed
block's extraction at SS, a register at a budgeted port whose clock
arrival is off its clock's mean by more than ``PKTZ_ECO_PORT_SKEW_PCT``
(4.25%) of the period moves to the clock net of its own branch (below the
same clock gate or port, through the same number of inverters), driven
within ``PKTZ_ECO_PORT_SKEW_REACH`` (30 um), whose registers' mean arrival
lies nearest the clock's mean, and only if that lies within the bound; a
buffer left driving nothing is removed. The changed nets are routed again
with the stage's other changes. A move stops the stage from passing the
routed block on unchanged. The first outline's earliest port register lies
38.9 ps from the mean, under the 40.0 ps bound, so the step moves nothing
there.

Its first session on r27's routed block, in a scratch copy of the build
folder, chose the two moves::

    ECO: port register u_output.m_packet_tdata\[175\]$_DFF_P_/CLK at 370.8 ps, -51.0 ps off the mean of core_clk, bound 40.0: from clkbuf_leaf_split_net_87 to clknet_leaf_1_u_output.out_clk (its registers at -17.5 ps)
    ECO: port register u_output.m_packet_tdata\[15\]$_DFF_P_/CLK at 370.0 ps, -51.8 ps off the mean of core_clk, bound 40.0: from clknet_1_0__leaf_u_output.out_clk to clknet_leaf_7_u_output.out_clk (its registers at -10.3 ps)
    ECO: 2 of 1754 port registers to move
    ECO: clock buffer clkbuf_leaf_split_87 drives nothing now, removed with net clkbuf_leaf_split_net_87

Moving the pins by odb left their nets' parasitics invalid, and
repair_design then stopped (EST-0104, inconsistent parasitics state); the
step now moves them with the timer's own edit commands, estimates every
net again and reads the routed extraction back, after which the repair
ran: 8 hold buffers, 1 buffer removed, 20 nets to route again, hold at FF
+10.29 ps on the estimate.

The stage's rounds then ran in the scratch folder (``make do-eco`` with the
narrow settings and the scratch folder as the build): round 1 routed the 20
nets and the 174 held nets near the changed cells (52.8 min, 30.4 GB peak
beside other work, 0 router violations); the router's checker found 1,044
markers on the block, 18 of them on nets routed here, whose 4 nets round 2
routed again (13.8 min, 17.1 GB, 0 router violations) to the same 1,044
markers. The two reports list the same markers in another order, so the
byte-for-byte stop of the rounds, as first written, did not fire;
scripts/eco_same_markers.py now compares them as sets of markers (it finds
rounds 1 and 2 the same here, and so also r24's rounds 1 and 2 of the first
outline), and ``make check-eco-same-markers`` (a CI step) shows it telling
a moved marker apart and stopping on an unread line.

On round 2's block, extracted again in a scratch session at SS with the
same arrival measure, the core_clk mean is 421.6 ps and the port registers
arrive from 392.3 to 435.4 ps: the worst lies 29.4 ps from the mean (47.05
allowed). The moved registers arrive at 404.4 ps (bit 15) and 400.7 ps (bit
175). Under the flow constraints the block reads setup +5.73 ps at SS and
hold +10.29 ps at FF. This is a probe on a scratch block, not a sign-off;
the narrow outline is to be built with the step in its own build folder and
judged by sign-off.


.. image:: r27_narrow_final.png
   :width: 600

r27's narrow final block (6_final.odb) in the routing view, written by
scripts/save_image.tcl: the same macro rows and bus pins as the first
outline, 18.9 um narrower at the east edge.
