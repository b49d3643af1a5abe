Repairs ahead of the router, second full pass
=============================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on commit 1579394, eight
threads, from the synthesized netlist and floorplan of r08 (the floorplan
steps before the power grid were copied, since nothing changed there). The
router still stops after two passes (``DETAILED_ROUTE_END_ITERATION = 1``).
Changes from r08, each from a finding of r08 or r09:

- the SRAM grid halo is 1 um, so the VDD rail above the south SRAMs gets vias;
- placement density 0.45 instead of 0.55;
- the tree builder's cluster diameter is 20 um, and clock leaves whose
  slowest sink is over 45 ps at the slow corner are split after the tree;
- repair after global routing keeps 40 ps of setup margin, 15% of slew and
  10% of capacitance.

Clock tree
----------

The split found 65 leaves over 45 ps, most of them gated leaves of the bank
slices, and added 158 driver copies (``4_1_cts.log``)::

    Clock tree: 65 leaves over 45 ps, 158 driver copies
    Clock: ungated registers    6936 pins at slow, min  367.7 mean  421.0 max  441.8 ps
    Clock: gated registers     12257 pins at slow, min  407.7 mean  429.7 max  468.9 ps
    Clock: SRAMs                  16 pins at slow, min  392.0 mean  404.6 max  414.6 ps

Repair after the tree added 11,399 hold buffers and left one scan input of
the crossbar 12 ps short (RSZ-0064), on placement estimates.

Global route
------------

No overflow, with a little more wire than r08 from the lower density
(``5_1_grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              729761        317789           43.55%             0 /  0 /  0
    M3             1269665        474555           37.38%             0 /  0 /  0
    Total          6249683       1761518           28.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1202584 um
    worst slack max 36.97
    worst slack min 7.03

===========================  ==============  ==============
At global route              r08             r10
===========================  ==============  ==============
setup slack (estimate)       +7.0 ps         +37.0 ps
hold slack (estimate)        -35.0 ps        +7.0 ps
hold misses left             3               0
wire length                  1,177,517 um    1,202,584 um
standard cells with taps     102,011         100,865
===========================  ==============  ==============

The RUDY map (r10_congestion.png) has the same hot spots as r08's, at the
crossbar and rotator in the east half of the channel, so the lower density
spread the west end more than the channel.

Detailed route
--------------

The router took 2 h 13 min and 40.6 GB at its peak, as in r08. The lower
density and the padding cut the markers only a little::

    [INFO DRT-0199]   Number of violations = 31846.     (r08: 34014)
    [INFO DRT-0199]   Number of violations = 3759.      (r08: 4146)
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0    104      0     63      0      8      0      5
    EOL                  0    223     34      0     40      0      6      0      1      0
    Metal Spacing       85     60    483      0    108      0     23      0      1      0
    Recheck             27    578    348      0     36      0      1      0      0      0
    Short                0     92     69      0     39      0      3      0      1      0
    eolKeepOut           0    972    139      0    177      0     30      0      3      0

Most markers are still M2 end-of-line keep-out and spacing at cell pins. Wire
length is 1,007.0 mm. The flow's final report, with each corner's extracted
wires read on its own, gave +27.86 ps of setup (u_ingress.line_left[79]) and
+7.42 ps of hold.

Sign-off
--------

``signoff run signoff/pktz.toml -j 4 --record`` took about 90 minutes; its figures
are in runs/signoff.csv. The checks that failed in r08 on setup, clock edges,
capacitance and IR drop now pass:

==================  ===============================  ===============================
Check               r08                              r10
==================  ===============================  ===============================
setup, SS           -25.8 ps, 23 endpoints           +27.9 ps
hold, FF            -20.0 ps, 31 endpoints           -6.2 ps, 11 endpoints
hold, TT            -1.8 ps                          +3.5 ps
data slew           49 pins at SS, up to 0.349 ns    7 at SS, 19 at FF, up to 0.338 ns
capacitance         one driver, 23.6 fF              passes
clock edge at TT    191 ps at 104 pins               passes (60 ps)
IR drop, VDD        3.04%                            1.03%
router markers      3,137, 261 shorts                2,606, 186 shorts
LVS                 150 shorts                       117 shorts
DRC (deck)          13 rules                         6 rules
power (workload)    126.1 mW                         122.9 mW
==================  ===============================  ===============================

Worst paths of mode ``func`` (``timing/func/CORNER/setup.rpt`` and
``hold.rpt``)::

    SS setup  +27.9 ps  u_ingress.wr_push[7] to u_ingress.line_left[79]
    SS hold    +4.2 ps  s_raster_tuser[2] (port) to u_ingress.in_user[2]
    FF hold    -6.2 ps  u_ingress.wr_data[15] to g_bank[12].u_slice.g_back[0].data_q[15]
    FF hold    -5.9 ps  scan_in[2] (port) to g_bank[9].u_slice.g_back[0].data_q[60] (SI)

The hold margin of 10 ps at global route was spent by the routed wires on
the ingress write data into bank 12 and on the paths from the scan input
ports, which have no input delay at the fast corner. The slew misses are on long data nets at the fast corner.
The DRC check ran the kit's deck on 116 of 576 windows and judges only the
rules that stock blocks keep; 62,128 markers in 17 other rules are not
judged. The RTL, function and logic checks all pass again.

What follows
------------

- More router passes, or a cheaper first pass: most markers are M2
  end-of-line keep-out at cell pins, and each pass takes over an hour.
- A hold margin at global route above the 6 ps that routing took here.
- One ``make signoff`` from a clean checkout; the flow from synthesis to
  sign-off takes about five hours on this machine.
