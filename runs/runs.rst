Runs
====

=====  ========  =======  ==========  ==========  ==========  ========  ========  ==========  ================
Run    Commit    Stage    WNS slow    TNS slow    Hold        Overflow  DRC       Std cells   Record
=====  ========  =======  ==========  ==========  ==========  ========  ========  ==========  ================
r01    3442ae1   synth    not timed   not timed   not timed   n/a       n/a       77,393      first synthesis
r02    3442ae1   place    +34.8 ps    0           -19 ps      n/a       n/a       77,892      first placement
r03    copy      grt      -24.6 ps    -335 ps     -41.8 ps    0         not run   89,900      clock tree, routing
r04    60e2e3b   place    +47.3 ps    0           not read    n/a       n/a       77,808      placement on tracks
r05    bfeb506   grt      +6.4 ps     0           +8.6 ps     0         not run   94,512      global route
r06    8bf3619   route    not timed   not timed   not timed   0         40,602    94,512      route stopped
r07    2e19a28   route    +7.0 ps     0           -35.0 ps    0         13,866    94,871      padded, stopped
r08    ad55219   signoff  -25.8 ps    -274 ps     -20.0 ps    0         4,146     94,871      first full pass
r09    4e9403d   route    +7.7 ps     0           +10.0 ps    n/a       not run   95,594      repair, no memory
r10    1579394   signoff  +27.9 ps    0           -6.2 ps     0         3,759     93,725      repairs before route
r11    e7bea5a   signoff  +33.1 ps    0           -5.8 ps     0         3,956     85,372      clean checkout
r12    4a93486   eco      +33.1 ps    0           +10.1 ps    n/a       not run   85,630      ECO, stopped
r13    05215af   finish   +39.3 ps    0           -16.3 ps    0         0         88,082      route to zero
r14    70a09e3   signoff  +44.9 ps    0           -23.5 ps    0         0         87,730      spaced rail vias
r16    474103f   signoff  +53.4 ps    0           -20.5 ps    0         0         88,072      tree edits
r17    e8099a2   signoff  +53.4 ps    0           +2.9 ps     0         0         88,232      repair after route
r18    e1c2adf   signoff  +53.4 ps    0           +2.9 ps     0         0         88,232      repair, own extraction
r19    4c2866c   eco      +53.4 ps    0           +10.1 ps    n/a       535       88,232      repair in rounds
r20    69dce71   signoff  +53.7 ps    0           +9.3 ps     n/a       478       88,232      guides kept
r21    5f6d83e   eco      +53.4 ps    0           +10.1 ps    n/a       69        88,232      FIXED held nets
r22    69d6571   grt      not timed   not timed   not timed   GRT-0116  not run   not read    leaf rehang, stopped
r23    d2fb9ea   route    +41.3 ps    0           +6.5 ps     0         0         not read    derated hold repair
r24    8c62058   signoff  +41.3 ps    0           +10.9 ps    0         0         90,817      slew driver sized
r25    f1ec408   signoff  +41.3 ps    0           +10.9 ps    0         0         90,817      SIGNOFF PASS
r26    33cb8cb   signoff  +41.3 ps    0           +10.9 ps    0         0         90,817      revision script
r27    676e652   signoff  +6.0 ps     0           +6.9 ps     0         0         91,320      narrow, port skew
r28    5ccd8c2   signoff  +26.3 ps    0           -2.4 ps     0         0         93,038      mended RTL, moves
r29    02ccbd1   signoff  +26.3 ps    0           +10.6 ps    0         0         93,053      leaf delays, slew
r30    7450182   route    +43.4 ps    0           +7.9 ps     0         0         n/a         narrow, mended RTL
r31    7450182   signoff  +26.3 ps    0           +10.6 ps    0         0         93,054      SIGNOFF PASS
r32    43cbf27   route    +24.2 ps    0           +10.4 ps    0         0         not read    rebuild, routed
r33    43cbf27   grt      +43.4 ps    0           +7.9 ps     0         not run   not read    narrow, rebuild
=====  ========  =======  ==========  ==========  ==========  ========  ========  ==========  ================

Hold is the worst hold slack at the slow corner before the clock tree, and
at either corner after it (r05 and r07 load both corners together at global
route; r08 is sign-off's, one corner at a time, with extracted parasitics).
Run r13's slack is the flow's final report on the extracted block, under
the flow constraints (its hold at FF). Run r14's is sign-off's (its worst
hold is at SS), and so is run r16's (its worst hold is at FF), and so are
runs r17's and r18's (the repair on r16's routed block; worst hold at FF;
the DRC column is the repair's router, whose count misses the spacing
markers that sign-off found between its new wires and the held nets; see
r17_repair_after_route.rst). Run r19's slack is the repair's own after its
repair, under the flow constraints with the changed nets estimated (hold at
FF), and its DRC column is the router's checker after its first round, on
the nets routed again (r19_repair_rounds.rst). Run r20's slack is read
from its sign-off's timing reports, which was stopped before routing and
DRC (worst hold at FF), and its DRC column is the router's checker after
round 6 on the nets routed again; run r21 is the repair stage alone, its
slack the repair's own estimate and its DRC column the checker after its
second round, on the nets routed again (r20_repair_rounds_guides.rst). Run r22 stopped in its global route stage, whose incremental route after
the slew repair ended in congestion (GRT-0116). Run r23's slack is the
repair stage's reading of the routed block's extraction under the flow
constraints, before its repair (worst hold at FF), and its DRC column the
router's count after its last pass; its repair, final block and sign-off
had not finished when it was recorded (r23_hold_under_clock_derate.rst). Run r24 is r23's routed block through the repair stage (one slew
driver sized, 6 buffers), final stage, views and sign-off, which failed
only because r18's 17 pending rows had nothing left under them; run r25 is
sign-off alone on the same blocks with the pending list empty, and gave
SIGNOFF PASS. Run r26 is ``make signoff`` (no --record) at commit 33cb8cb,
whose sign-off script takes the revision: every stage unchanged, own
checks 8 of 8, SIGNOFF PASS. Run r27 is the narrow outline ``pktz_narrow``
(``make narrow-signoff``), from the first outline's netlist: sign-off's
slack (worst hold at FF), routing and DRC markers, and its own final check's
cell count; it failed only on port register skew of core_clk at SS
(r27_narrow_first_signoff.rst). Run r28 is the first outline built from
an empty build folder at commit 5ccd8c2, the mended raster ingress, and
signed off at commit c2456af with every stage unchanged; it failed on hold
at FF, port register skew at SS and clock pin slew at TT, all at registers
that its repair had moved to other clock leaves
(r28_mended_rtl_first_layout.rst). Run r29 is r28's routed block through
the repair with the port register leaf delays and into its second pass;
its sign-off failed only on one clock pin's slew at TT
(r29_port_leaf_delays.rst). Run r30 is the narrow outline from the mended
RTL's netlist through the router; its slack is the global route estimate
under the flow constraints (worst hold at FF) and its DRC column the router's
own count (r30_narrow_mended_rtl.rst). Run r31 is r28's routed block
through the repair with the clock leaf split, and gave SIGNOFF PASS
(r31_clock_leaf_split.rst).
Their slack is sign-off's (worst hold at FF), their DRC
column sign-off's routing and DRC markers, and their cell count the own
final check's (r25_signoff_pass.rst). Run r32 is the first outline again from an
empty build folder on another machine, through the router; its slack is
the global route estimate under the flow constraints (worst hold at FF),
its DRC column the router's own count, and its clock tree, global route
and router repeat r28's figures
(r32_rebuild.rst). Run r33 is the narrow outline from the strip of r32's
global route block, through global route; its slack is that stage's
estimate (worst hold at FF), the same as run r30's (r32_rebuild.rst). Runs r09 and r12 are repairs on a routed block (r08's and r11's) whose
router ran out of memory, or was stopped before it could; their slack is the
repair's own estimate before routing. Run r10's
and r11's slack is sign-off's (r11's worst hold is at SS; FF reads -4.7 ps). The DRC column is the router's own count: after its first pass for r06, part
way through the first pass for r07, and after the second pass for r08. Run r03 was made in a copy of the tree, from a
placement of an RTL slightly older than commit 3442ae1, with the clock scripts
of commit 27223eb. Its detailed routing failed on an SRAM pin that r04 then
put on the routing grid, and its cell count is the placed count plus the
buffers its log reports, so it is approximate. Cell counts leave out taps and
the 16 macros. The core area is 54,300 um2 in every run so far.
