One make signoff from a clean checkout
======================================

Run: ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit e7bea5a with an empty ``build/``, eight threads, from synthesis to
the sign-off report in one command. The router still stops after two passes
(``DETAILED_ROUTE_END_ITERATION = 1``). Changes from r10:

- after the clock tree, the scan chains are ordered along the tree
  (the specification, Modes), which took the hold buffers of the repair
  after the tree from 11,399 to 3,175;
- the scan input ports all have a port buffer (r10 missed two);
- the synthesized netlist and floorplan are rebuilt rather than copied.

A first attempt with a 20 ps hold margin before global routing was stopped
after 25 minutes of that repair: it had found 12,338 endpoints under the
margin and added about 100 buffers a minute. The margin went back to 10 ps
(commit e7bea5a) and the clean run was started again from an empty build.

Clock tree
----------

Cut along the tree, the chains changed clock leaf 2,547 times instead of
14,175 (``4_1_cts.log``)::

    Scan reorder: 20444 flops in 16 chains, leaf changes 14175 -> 2547, 16 chain buffers removed
    [INFO RSZ-0046] Found 3590 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3175 hold buffers.
    Clock tree: 65 leaves over 45 ps, 170 driver copies
    Clock: ungated registers    6936 pins at slow, min  368.9 mean  420.7 max  440.8 ps
    Clock: gated registers     12257 pins at slow, min  404.9 mean  434.2 max  508.9 ps
    Clock: SRAMs                  16 pins at slow, min  392.1 mean  403.1 max  412.9 ps

Global route
------------

No overflow. The scan links between leaves are longer than the links of the
stitch by location, so the wire grew by 4% although 8,400 fewer hold
buffers were placed (``5_1_grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              729614        328267           44.99%             0 /  0 /  0
    M3             1269665        504033           39.70%             0 /  0 /  0
    Total          6249536       1853002           29.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1252015 um
    worst slack max 39.91
    worst slack min 10.00

===========================  ==============  ==============
At global route              r10             r11
===========================  ==============  ==============
setup slack (estimate)       +37.0 ps        +39.9 ps
hold slack (estimate)        +7.0 ps         +10.0 ps
hold buffers, tree + GRT     11,399 + 517    3,175 + 293
wire length                  1,202,584 um    1,252,015 um
standard cells with taps     100,865         92,512
===========================  ==============  ==============

Detailed route
--------------

The router took 2 h 22 min and 41.2 GB at its peak, and left about as many
markers as in r10. The longer scan wire took up what the fewer cells freed::

    [INFO DRT-0199]   Number of violations = 33614.     (r10: 31846)
    [INFO DRT-0199]   Number of violations = 3956.      (r10: 3759)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    102      0     75      0     13      0      4
    EOL                  0    232      0     48      0     51      0      6      0      1      0
    Metal Spacing       86     65      0    556      0    130      0     26      0      3      0
    Recheck             12    462      0    319      0     42      0      1      0      0      0
    Short                0     84      1     94      0     55      0      3      0      1      0
    eolKeepOut           0   1059      0    206      0    198      0     18      0      3      0

Wire length is 1,061.0 mm (r10: 1,007.0 mm). The picture r11_routed.png
shows the routed block and r11_congestion.png the RUDY map of the routed
database.

On r10's database the router's markers on M1 and M2 lay over 52% of the
AO221x1 cells, 70% of the OA33x2 and 18% of the OA222x2, against 2.3% of all
cells. Those cells and AO222x2 are now barred from the flow (commit
151b118, after this run).

Sign-off
--------

The project's own checks passed: the final floorplan check (85,388
instances, 6.2% SLVT), the scan shift through all 16 chains of the final
netlist, the four-state reset simulation, and the bad case of each.
``signoff run signoff/pktz.toml -j 6 --record`` gave, against r10:

==================  ===============================  ===============================
Check               r10                              r11
==================  ===============================  ===============================
setup, SS           +27.9 ps                         +33.1 ps
hold, SS            +4.2 ps                          -5.8 ps, 1 endpoint
hold, TT            +3.5 ps                          -0.8 ps, 1 endpoint
hold, FF            -6.2 ps, 11 endpoints            -4.7 ps, 14 endpoints
data slew           7 at SS, 19 at FF, 0.338 ns      17 at SS, 0.3586 ns; TT, FF pass
port skew, SS       passes                           55.7 ps on 2 core_clk registers
clock edge at TT    passes                           passes (44.5 ps)
IR drop, VDD        1.03%                            1.03%
router markers      2,606, 186 shorts                2,947, 217 shorts
LVS                 117 shorts                       116 shorts
DRC (deck)          6 rules                          10 rules
power (workload)    122.9 mW                         122.9 mW
==================  ===============================  ===============================

Worst paths of mode ``func`` (``timing/func/CORNER/setup.rpt`` and
``hold.rpt``)::

    SS setup  +33.1 ps  u_config.dec_offset[3] to u_config.g_stream[0].u_ts_gate.u_icg
    TT setup +210.0 ps  u_config.g_stream[1].ts_low[7] to scan_out[7] (port)
    FF setup +261.1 ps  u_config.g_stream[1].ts_low[7] to scan_out[7] (port)
    SS hold    -5.8 ps  scan_in[4] (port) to g_bank[12].u_slice.back_count[0] (SI)
    TT hold    -0.8 ps  scan_in[4] (port) to g_bank[12].u_slice.back_count[0] (SI)
    FF hold    -4.7 ps  g_bank[12].u_slice.head_data[22] to g_bank[12].u_slice.u_sram.u_macro/wd_in[22]

The new slow-corner hold miss comes from the order along the tree: chain 4
now starts at a gated bank register clocked 68 ps after the mean arrival that
the port budget refers to, at the end of a long wire from the scan input
buffer. The flow's final report already read -18.9 ps there with its own
parasitics, against +10 ps estimated before routing.

Mode ``shift`` has the same hold paths; its worst setup is +188.1 ps at SS.

Deck rules broken on the sampled windows (``drc/violations.txt``)::

    M3.W.1        2   M3 width
    M4.AUX.3     26   M4 bend
    M4.S.1       26   M4 vertical spacing
    M4.S.2       38   M4 horizontal spacing
    M5.S.2        2   M5 vertical spacing
    V3.S.1        1   V3 spacing on parallel M4 tracks
    V3.S.2        3   V3 corner spacing
    V4.S.1-2-3   12   V4 spacing
    V5.S.1-2-3    2   V5 spacing
    V6.S.1-2-3    1   V6 spacing

The port skew miss is a gated register of bank 11, clocked late: its
arrival at SS is 471.7 ps against the core clock's mean of 416.0 ps, over
the 47.05 ps that the port budgets allow. The DRC check ran the kit's deck
on 116 of 576 windows and judges only the rules that stock blocks keep;
63,092 markers in 16 other rules are not judged. The function and logic
checks (bench, gate simulation, coverage, mutants, equivalence, crossings,
RTL) pass. The verdict is SIGNOFF FAIL, with slack and clocks failing and
routing, DRC, LVS and the electrical check open.

The whole command took 5 h 17 min. In the clean clone the lock check reads
N/A, since no locked copy of the limits lies beside the clone.

What follows
------------

- The commits after e7bea5a, not yet run to GDS: the four hard-to-reach
  cells barred, the chains cut from one walk of each domain's tree (scan
  wire 73.8 mm against 103.3 mm on r10's tree), and 20 ps more hold margin
  in the flow constraints on the scan inputs and the SRAM inputs. The cell
  list goes to ORFS as a make variable that ORFS does not track, so the next
  run must start from an empty build.
- More router passes. Passes 0 to 2 rip up every net, and later ones only
  the markers' regions, so a stop after pass 3 or later costs about 1 h 10 min
  more than now.
- The late gated leaves of bank 11 and 12 set the port skew and the SS hold
  misses.
