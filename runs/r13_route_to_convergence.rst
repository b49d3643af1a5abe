Closure changes and the router to convergence
=============================================

Run r13 builds commit 05215af from an empty build folder in the working
tree, at eight threads, and lets the router run with no pass limit. It is
the first run with the changes made after run r11: the cell list that bars
AO221x1, OA33x2, OA222x2 and AO222x2, the outline set by coordinates, a
placement density of 0.36, two sites of padding on pin-dense and clock
cells before global routing, SRAM clocks raised in the tree, chain ends
chosen near their ports and at the mean arrival, the scan output buffers
moved to their ports, and a 30% slew margin at global route. Each stage
kept a manifest of its input digests. Synthesis, floorplan and placement
were built before the manifests existed and were recorded afterwards
(``stages.py --adopt``); the clean CI clone of 2aa05d6 then placed the block
to the same database digest (``07d2cfbe0b41cd99fc45``). A change of
``flow/scan_reorder.tcl`` after the first clock tree reran the build from
the clock tree on, with the three stages before it unchanged::

    stage place: unchanged
    stage cts: flow/scan_reorder.tcl changed
    stage cts: clearing the outputs of cts, grt, route, eco, finish, views

Stages
------

==================  ===========  ===========  ==========================
Stage               Time         Peak memory  Note
==================  ===========  ===========  ==========================
synthesis           3.6 min      0.7 GB       77,935 cells
floorplan           3.1 min      1.0 GB       314.93 x 175.935 um
placement           18.8 min     1.9 GB       45.7% placed utilization
clock tree          16.5 min     2.2 GB       3,403 hold buffers
global route        47.3 min     3.7 GB       1,016 slew buffers, 576 hold
router              see below
==================  ===========  ===========  ==========================

The clock tree's first build, with the new chain ends but the old tail
buffers, missed setup on ``scan_out[11]`` and ``[12]`` by up to 68.9 ps,
since each new last flop near its port still drove a buffer placed for the
old one (a record of the slew misses of run r11 found the same on chain 3).
The reorder now removes those buffers and puts each scan output's own
buffer beside its port, and the rebuilt tree met setup with no miss.

Clock tree
----------

Every chain end is an ungated flop within 8 ps of its clock's mean arrival
at both corners, 34 to 45 um from its port for the core clock's 13 chains.
The fabric and ring clocks have no flops near the scan ports, so their ends
lie 104 to 190 um away. The reorder cut the leaf changes along the chains
from 14,554 (the order stitched by location) to 1,786 (r11: 2,547).

The SRAM step fed eight macros one level higher in each of its two passes.
The table gives each macro's clock arrival less that of its earliest input
register, from the tree's own estimate, before and after.

====  ==========  ==========  ==========  ==========
Bank  SS before   SS after    FF before   FF after
====  ==========  ==========  ==========  ==========
0     -14.0 ps    -14.0 ps    -2.3 ps     -2.3 ps
1     -18.7 ps    -18.7 ps    -4.2 ps     -4.2 ps
2     +36.9 ps    -15.5 ps    +40.3 ps    +6.6 ps
3     +29.8 ps    -22.5 ps    +37.4 ps    +3.5 ps
4     +22.6 ps    -29.6 ps    +33.8 ps    0.0 ps
5     +16.5 ps    -35.6 ps    +30.0 ps    -3.8 ps
6     -43.5 ps    -43.5 ps    -23.9 ps    -23.9 ps
7     -11.7 ps    -11.7 ps    -7.6 ps     -7.6 ps
8     +4.2 ps     -12.3 ps    +14.8 ps    +12.6 ps
9     +11.7 ps    -4.7 ps     +17.6 ps    +15.4 ps
10    +11.3 ps    -14.0 ps    +16.6 ps    +6.6 ps
11    +13.3 ps    -16.8 ps    +19.2 ps    +1.8 ps
12    -45.8 ps    +5.4 ps     -24.9 ps    +12.7 ps
13    -16.7 ps    -16.7 ps    -6.9 ps     -6.9 ps
14    -21.5 ps    -21.5 ps    -10.1 ps    -10.1 ps
15    -20.5 ps    -20.5 ps    -9.4 ps     -9.4 ps
====  ==========  ==========  ==========  ==========

Seven macros are still clocked after their earliest input register at FF,
by up to 15.4 ps. Bank 12 was early before the step and late after it,
because the macros raised to its parent net loaded that net, and two passes
were not enough to catch it again. The step's goal is right, but it has to
run until no macro is late at either corner.

Global route
------------

The spread placement took the global route's wire from 1,252 mm (r11) to
1,446 mm, with no overflow. The 30% slew margin found 502 slew and 17
capacitance violations on the estimate and added 1,016 buffers in 483 nets
(r11: 148). The hold repair then needed 576 buffers (r11: 293) and stayed
for minutes on one scan input, ``u_crossbar.g_mouth[0].data_q[57]/SI``, at
-58.6 ps before it closed. The stage ends at +38.2 ps of setup and +8.97 ps
of hold on the estimate (r11: +39.9 and +10.0).

Router
------

=====  ===========  ===========  ===========  ===========
Pass   r11 markers  r13 markers  r13 time     r13 memory
=====  ===========  ===========  ===========  ===========
0      33,614       30,658       62.6 min     39.4 GB
1      3,956        3,250        75.0 min     42.7 GB
2      not run      1,677        36.9 min     42.7 GB
3      not run      29           15.8 min     42.7 GB
4      not run      3            2.8 min      42.7 GB
5      not run      3            1.8 min      42.7 GB
6      not run      0            8.6 min      42.7 GB
=====  ===========  ===========  ===========  ===========

Pass 0's markers, by type and layer, from the router's log::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    479      0    485      0     73      0     23      0
    EOL                  0   1331      0    204      0    259      0     28      0     12      0      0
    Metal Spacing      159    690      0   1590      0    948      0    332      0     74      0      3
    Recheck             38   4998      0   2974      0    992      0    373      0    120      0     14
    Short                0   2325     88    587     32    768     91    336     26    261     11      3
    eolKeepOut           0   8073      0    742      0    932      0    141      0     42      0      0

The three markers left after pass 4, from the router's report after pass 5::

    violation type: Metal Spacing
        srcs: inst:g_bank\[4\].u_slice.u_sram.u_macro net:clknet_0_g_bank\[3\].u_slice.g_back\[1\].u_gate.gated_clk
        bbox = (150.6940, 148.0320) - (150.7570, 148.0560) on Layer M4
    violation type: Metal Spacing
        srcs: net:VDD net:net16574
        bbox = (201.4170, 67.7530) - (201.4200, 67.7870) on Layer M3
    violation type: Recheck
        srcs: net:net22265
        bbox = (50.7550, 53.9460) - (50.7830, 53.9640) on Layer M2

One is a gated clock's root wire on M4 beside bank 4's SRAM, one a signal
beside a power via stack's M3 pad, the kind that made 17.6% of r11's
markers.

Pass 6, the first of the router's stubborn-tile passes, cleared all three::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1236284 um.
    Total number of vias = 1097062.
    Took 12309 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Elapsed time: 3:26:52[h:]min:sec. CPU time: user 91106.79 sys 1313.96 (744%). Peak memory: 43737252KB.

The router ended with no violation after seven passes, in 3 h 25 min at
eight threads, and the antenna check after it found no violation, so no
repair round ran (the platform has no diode cell, which would have stopped
any). The stage took 3 h 27 min with fill, and the process peaked at
43.7 GB of the machine's 47 GB (r11: 41.2 GB for two passes). The routed
wire is 1,236 mm (r11: 1,061 mm after two passes).

Final report
------------

The final report extracts the routed wires and times both corners under the
flow constraints (which add 28 ps of hold uncertainty at the SRAM clock
pins and 20 ps more hold on the scan inputs). It gives +39.3 ps of setup at
SS and a worst hold of +21.5 ps at SS and -16.3 ps at FF, on
``g_bank[6].u_slice.head_tag[3]`` D. The flow's own drop analysis reads
1.47% on VDD and 1.49% on VSS, and 153 mW.

The SRAM clocks against their input registers, now on the extracted wires:

====  ================  ===============  ================  ===============
Bank  SS to earliest    SS to mean       FF to earliest    FF to mean
====  ================  ===============  ================  ===============
0     -19.8 ps          -26.6 ps         -4.6 ps           -11.1 ps
1     -25.2 ps          -32.7 ps         -5.9 ps           -13.1 ps
2     -13.6 ps          -24.7 ps         +10.8 ps          +3.0 ps
3     -40.4 ps          -47.2 ps         -8.0 ps           -14.5 ps
4     -34.7 ps          -41.7 ps         -2.0 ps           -8.3 ps
5     -37.8 ps          -54.6 ps         -7.9 ps           -15.5 ps
6     -37.0 ps          -97.4 ps         -18.4 ps          -73.0 ps
7     -21.5 ps          -36.2 ps         -14.7 ps          -26.2 ps
8     -59.3 ps          -103.9 ps        -28.5 ps          -65.3 ps
9     -55.1 ps          -85.1 ps         -28.4 ps          -52.8 ps
10    -67.4 ps          -76.9 ps         -39.6 ps          -46.7 ps
11    -67.8 ps          -74.1 ps         -41.0 ps          -46.1 ps
12    +23.1 ps          +14.2 ps         +28.3 ps          +17.6 ps
13    -9.4 ps           -47.9 ps         -2.0 ps           -29.7 ps
14    -26.1 ps          -35.1 ps         -14.4 ps          -21.2 ps
15    -21.2 ps          -41.2 ps         -7.2 ps           -23.8 ps
====  ================  ===============  ================  ===============

Fourteen macros are clocked before their earliest input register at both
corners. Banks 2 and 12 are not, and bank 12 by 28.3 ps at FF, as at the
clock tree, where two passes of the SRAM step left it late after the other
macros loaded its parent net. The step must run until no macro is late.

Every chain end of the core clock lies 6.7 to 15.2 ps before the clock's
mean arrival at both corners, the fabric chains' 2.7 to 3.4 ps after it,
and the ring chain's within 1.1 ps (r11: up to 55.7 ps after the mean at SS,
on chain 3's last flop).

The routed block has 88,098 instances, 88,082 cells and the 16 macros
(r11: 85,388), 5.8% of them SLVT, at 48.0% of the core without fill;
``make check-final`` passed.

Restart by content
------------------

A fresh clone of commit bed7734, whose files equal those that built r13,
with its build folder linked to r13's, ran ``make views`` in 27 s and
reran nothing::

    stage synth: unchanged
    stage floorplan: unchanged
    stage place: unchanged
    stage cts: unchanged
    stage grt: unchanged
    stage route: unchanged
    stage eco: unchanged
    stage finish: unchanged
    stage views: unchanged

The change of ``flow/scan_reorder.tcl`` during the run (above) shows the
other case: the clock tree and every later stage ran again.
