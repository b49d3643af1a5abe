Repair on the routed block, with every other net held
=====================================================

Runs r17 and r18 take run r16's routed block (commit 474103f, hold at FF
-20.5 ps on 26 endpoints) through the repair stage on the routed block
(``make eco``), which had been off since run r14, and on to sign-off. Both
start from r16's build folder: a dry check of the stage manifests
(``make stages-dry``) found synthesis to the router unchanged, once the
far-leaf clock split, which no routed run had used, was taken back out of
main (016ca9b; it stays on branch cts-far). Both ran at eight threads
(``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``).

- Run r17, commit e8099a2: repair, route of the changed nets, final
  report, views and sign-off. Hold passed at every corner; LVS, DRC and
  routing failed on wire ends that the repair's block had lost (below).
  Its sign-off was stopped before its last checks.
- Run r18, commit e1c2adf: the same, with the extraction moved to a
  session of its own. LVS and hold passed; SIGNOFF FAIL on routing and
  DRC, with spacing markers between the nets routed again and the held
  nets beside them (below).

Why the stage was off
---------------------

Run r14's repair added 360 cells, and the router's first pass over the 720
changed nets counted 1,711,679 markers at 30% and held 37.8 GB when it was
stopped. Repeated on r16's block (160 hold buffers, 320 changed nets), the
router's first pass held 18.5 GB a tenth of the way through and 30.7 GB at
a fifth, while the machine had 47 GB, and it was stopped. The router keeps
nets that still have wiring out of its first three passes, but each worker
still loads the wiring of every net in its tile, and with all 88,759 nets
routed that took about twice the memory of the route stage's own first
pass (9.3 and 15.0 GB at a tenth and a fifth).

What the stage does now
-----------------------

flow/eco.tcl, in order:

1. Reads the extraction of the routed block, written by
   flow/eco_extract.tcl in a session of its own (see run r17 below), into
   both corners of the flow constraints.
2. Repairs slew, capacitance, setup and hold (the HB delay cells allowed),
   legalizes the new cells with every other cell locked, and routes the
   changed nets globally, incrementally.
3. Holds every other routed net: its shapes become special wires, its own
   wiring is detached, and it is marked special, so the router reads it as
   fixed shapes and routes only the changed nets. Held nets with M1 to M3
   wiring within 0.5 um of a new cell are routed again with the changed
   nets (``PKTZ_ECO_RELEASE_MARGIN``). The last route's access points are
   dropped.
4. Routes in detail, then gives each held net its own wiring back and
   compares it with a digest taken before; a held net whose wiring changed
   stops the stage. A marker against a held net clears that net and the
   held nets near the marker for the next round (at most three rounds,
   eight passes in each but the last).
5. Mends antennas as the route stage does, fills the rows again, and writes
   5_4_eco.odb, which replaces 5_route.odb for the final stage.

The trials on r16's block that led there, each started from r16's routed
block in a scratch build folder:

=============================================  =================================================
Trial                                          Outcome
=============================================  =================================================
plain incremental route                        30.7 GB at 20% of pass 0, stopped
changed nets alone, others held                pass 0 in 2.8 min at 13.0 GB, 3 M2 shorts between
                                               new and held nets left after 64 passes; then the
                                               router's write-back crashed (signal 11 in
                                               ``dbITerm::setAccessPoint``)
same, last route's access points dropped       no crash; every held net's wiring destroyed by the
                                               write-back, since the router rewrites all wiring
same, held wiring detached while routing       held wiring back unchanged; round 1 left the 3
                                               shorts, round 2 (the 3 named held nets cleared)
                                               left 3 more between other nets, and one held net
                                               came back with wiring of the router's too
held nets near new cells routed too (r17)      2,362 nets released, no violation after 7 passes
=============================================  =================================================

Run r17
-------

The repair on r16's block, from ``make signoff`` at commit e8099a2:

=============================  ============================================
Step                           Result
=============================  ============================================
extraction                     2.2 min, 1.9 GB
repair                         160 hold buffers, 0 resized; hold at FF on
                               the extracted wires -20.55 to +10.05 ps
                               under the flow constraints; setup +53.44 ps
                               at SS unchanged; no slew or capacitance miss
incremental global route       320 changed nets, 4.0 min, 3.8 GB
nets routed again              2,682 (320 changed, 2,362 near new cells)
held nets                      86,397, wiring back unchanged
detailed route                 29.2 min, 27.5 GB peak, 0 violations
antenna check                  0 net and 0 pin violations
whole stage                    35.4 min
=============================  ============================================

The router's passes: 4,550, 529, 229, 10, 2, 2 and 0 markers; passes 0
and 1 took 12.4 and 13.1 minutes and the rest under two minutes each.

Sign-off's timing on r17's block (``signoff run``, slack of each mode and
corner; worst hold paths read from its reports):

=====  ======  ===========  ==========  =============================================
Mode   Corner  Setup        Hold        Worst hold endpoint
=====  ======  ===========  ==========  =============================================
func   SS      +53.4 ps     +6.9 ps     ``u_crossbar.g_mouth[3].data_q[50]``
func   TT      +214.7 ps    +17.5 ps    ``u_config.g_stream[1].seq[6]``
func   FF      +291.3 ps    +2.9 ps     ``g_bank[6].u_slice.head_tag[3]``
shift  SS      +106.5 ps    +6.9 ps     as func
shift  TT      +303.3 ps    +17.5 ps    as func
shift  FF      +406.3 ps    +2.9 ps     as func
=====  ======  ===========  ==========  =============================================

Nothing failed under the two pending rows for hold at FF, so they and the
row for the repair stage were removed (96adcd4). LVS, DRC and routing
failed, all on wiring of nets that the repair had not changed:

- LVS, gds/wires: 19 wires or vias of the database missing from the GDS,
  all M2 wire ends, on nets such as ``_002168_``, whose wiring equals its
  wiring in r16's routed block.
- DRC (on 116 of 576 windows): V1.M2.EN.2 18,347, M3.S.6 1,271, M2.S.6
  230, V1.S.3 21.
- Routing: Min_Area M2 22,374 and M3 1,284, Corner_Spacing M3 5,192, M4
  1,632, M2 786, and more.

The cause: the repair session extracted the block with
``extract_parasitics``, which orders every net's wiring in place, and then
wrote the block. r16's route DEF writes ``_002168_`` as separate segments,
``NEW M2 ( 289881 46863 ) ( 290130 * )`` with its default extension of
half a width, then ``NEW M2 ( 290130 46863 ) ( 290133 * 0 )``; r17's final
DEF writes the same net as one ordered path ending ``VIA23 ( 290130 * )
( 290133 * 0 )``, whose end stops at 290.133 um, and the GDS's M2 path for
it ends there, 6 nm short of the database's wire end (290.139 um). ORFS's
final stage writes its DEF before it extracts, so the route stage's blocks
never showed this. Run r18 extracts in a session of its own that writes no
database (e1c2adf).

Run r18
-------

Run r18 repeated the stage with the extraction in a session of its own
(37.3 min, 26.5 GB peak; the same 160 buffers, 2,682 nets routed again and
router passes 4,545, 529, 233, 10, 2, 2 and 0 markers in 31.8 min). Its final DEF writes the held nets as
r16's route stage did: 86,686 of r16's 88,952 nets have the same DEF text
as in r16's routed block, 2,266 differ (nets routed again) and 160 are new.

``signoff run signoff/pktz.toml -j 8 --record`` (42 min)::

    SIGNOFF FAIL pktz (not signed off): 26 passed; failed: routing, drc;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack of each mode and corner, with the worst hold endpoints, equals run
r17's table above (setup +53.4 ps and hold +6.9 ps at SS, hold +2.9 ps at
FF on ``g_bank[6].u_slice.head_tag[3]``). LVS, slew, clocks (worst register
clock edge 54.9 ps at TT, port skew 39.6 ps at SS against 47.05), drop
(1.11% on VDD, 1.01% on VSS), power (124.4 mW) and the function checks
passed. Routing failed on 563 markers, all spacing rules:

============================  ======  ======  ======  ======
Rule                          M2      M3      M4      M5
============================  ======  ======  ======  ======
corner spacing                156     271     27      3
end-of-line keep-out          6       3       51      21
end-of-line spacing           1       1       14      4
metal spacing                 0       0       3       2
============================  ======  ======  ======  ======

Every one of the 563 lies between a net whose DEF text differs from r16's
(routed again by the repair) and one whose text is r16's (held). DRC, on the
deck's 116 sampled windows of 576, found M2.S.6 26, M3.S.6 69 and M4.S.2 8
(corner and plain spacing), not traced to nets. The router counted no
violation: it reads the held nets as special wiring, and it does not hold
its own new wires to the corner, end-of-line and some plain spacing rules
against special wiring, which sign-off's routing check applies between any
two nets.

signoff/pending lists the 17 failing items with these figures; a run of
``signoff run signoff/pktz.toml --only routing,drc`` on r18's block after
the rows were added gave OPEN on both checks, with no failing item left
outside a row.

Next step, not yet run: route again with the held nets that lie within a
rule's reach of a re-routed net (about 1 um) released as ordinary nets that
keep their wiring, so that the router's first passes leave them, as it does
nets with wiring, and its later passes check and mend them against the new
wires; nets further away stay held as special wiring.

The layout picture of r18's block is r18_routed.png; it looks as r16's,
since the repair's changes are local.

Hand-off views
--------------

r18's views were written in 20 minutes and read back in 6 (13 read-backs
passed). The constraints of each mode on the netlist and SPEF gave
sign-off's setup slack in both modes at every corner and sign-off's hold in
func; in shift they gave hold of 31.1, 18.8 and 9.4 ps at SS, TT and FF
against sign-off's 6.9, 17.5 and 2.9 ps. The cause, found in this run: the
kit's scan flop model gives the D input's hold checks ``when`` conditions
on SE being 0, so OpenSTA, with scan_en held at 1, checks no D input in
shift (``report_checks -path_delay min -to`` the D pin of
``g_bank[7].u_slice.g_back[1].data_q[60]`` finds no path on r16's views,
while its CLK pin has core_clk), whereas sign-off's shift figures equal its
func figures.

Narrow outline
--------------

The narrow outline's floorplan, placement, clock tree and global route
were built beside these runs in build/narrow, from the netlist that
``make narrow-netlist`` wrote from r16's final block; the same script on
r18's final block writes the same file byte for byte. Global route: no
overflow, 34.1% of the resources, setup +40.9 ps and hold +6.2 ps on the
estimate under the flow constraints. The floorplan check script, with the
narrow settings, passed on its placed block. Its router was killed by the
machine's memory at 70% of its first pass, beside r17's repair (24.9 GB
and 26.8 GB), and stopped by hand in its second pass to leave memory for
r18's repair; it is not routed.

What was not done
-----------------

- The held nets' wiring is checked by digest when it comes back; the
  router's own wiring of the changed nets is judged only by the router and
  by sign-off's routing, DRC and LVS checks.
- The release margin of 0.5 um was set from the three shorts of the
  trials, not from a sweep.
- The repair ran once on this block; its run time on a block with more
  changes was not measured.
