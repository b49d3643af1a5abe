Repair after routing in rounds, each in a session of its own
=============================================================

Run r18's sign-off failed on routing (563 markers) and DRC (103 on the
sampled windows) alone, every routing marker between a net that the repair
had routed again and a held net beside it. This record finds why, and
follows the repair stage (``make eco``) through six commits, each started
by ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in the build
folder of runs r16 to r18, whose stages from synthesis to the router were
unchanged (``make stages-dry``). All ran at eight threads on r16's routed
block; the repair itself (160 hold buffers, 320 changed nets, 2,362 held
nets near the new cells routed with them) came out the same in every one.

Why the router missed r18's markers
-----------------------------------

Read from r18's final DEF and sign-off reports (script run by hand, not
committed):

- 525 of the 563 markers touch a RECT patch of one of their two nets (every
  end-of-line, keep-out and plain spacing marker, and 419 of the 457
  corner spacing markers). The patch belongs to the held net in 189 cases
  and to the net routed again in 343.
- The held nets' special wiring was built from ``dbWirePathItr``, which
  leaves out RECT entries: net14969 has 155 wire items in the DEF, 16 of
  them patches, and the iterator gave 139 shapes. The block has 167,743
  patches, each written as a path of its own (PATH with the layer's id, X,
  Y, then RECT with four offsets), so the router never saw the held nets'
  patches.
- The router's checker (``drt::check_drc``) on r18's block, with every net
  ordinary, found all 478 net pairs of sign-off's 563 markers among its
  1,647 markers (the rest are the false markers at its tiles' edges that
  sign-off leaves out): 206 s and 26.4 GB for the whole block at once, and
  about 40 s a strip and 15 GB for strips a sixth of its width. With one net
  of the pair at run r18's corner marker (``_000636_`` and ``net14969`` at
  56.868, 26.829 um) made special by hand, the checker still found it.

The marker at 56.868, 26.829 um: ``_000636_``'s V1 landing at (56.889,
26.811) has a patch 5 nm wide on its west end (x 56.870 to 56.875), whose
corner stands 3 nm by 18 nm from the M2 enclosure of ``net14969``'s VIA23
at (56.853, 26.847), which ends at x 56.867.

Trials
------

========  ==========================================  ===================================================
Commit    Change                                      Outcome
========  ==========================================  ===================================================
c6be24f   held nets keep their patches; the           round 1: 15 markers at five places, each between
          router's checker after the router, in       two inputs of one cell (OA22x2 A2/B2 and B1/B2,
          strips, sends both nets of its markers      OA211x2 B/C); round 2 the same 15 through eight
          to another round                            passes; round 3 (no pass limit) stopped by hand
cab4e94   each round routes only the nets without     stopped in round 3: round 2 had freed the 2,704
          wiring; router markers free held nets       nets near the new cells again and repeated round 1
          within 0.75 um on the marker's layer and    (pass 0 with 4,444 markers, 22 min)
          the layers next to it; at most 6 rounds
          of 8 passes
4f4eb5d   each release area frees its nets once       round 2 (10 nets, 132 near them): 18.4 min in the
                                                      router, which routed 65 held nets too, and left
                                                      round 1's 15 markers; stopped in round 3
a2babfc   each router round and each check in a       round 1 26.3 min, 23.8 GB, 15 markers; round 2
          session of its own                          2.6 min in the router at 7.0 GB, 0 markers; check
                                                      2 (3.4 min, 15.2 GB): 1,437 markers, 480 on nets
                                                      routed here (a lower bound: nets with escaped
                                                      names were not matched); stopped in round 3
2a0e549   a checker's marker frees only its own two   rounds 1 and 2 as a2babfc; round 3 stopped at once
          nets (``PKTZ_ECO_CHECK_MARGIN`` = 0)        on ``clknet_0_g_bank[3].u_slice.head_clk``: the
                                                      stage had stripped the escapes from the checker's
                                                      net names, which the block keeps
4c2866c   the checker's net names as the block has    below
          them
========  ==========================================  ===================================================

The router keeps its own copy of the block from its first call in a
session, and a later call only updates it (``TritonRoute::initDesign``
calls ``io::Parser::updateDesign`` once a design exists). That update did
not follow the held nets' special wiring, so in one session the second
round still saw the first round's nets as its own: it routed 65 held nets
again (their wiring was dropped when the held wiring came back), took as
long as a full round, and could not mend the 15 markers. In a fresh session
the same 142 nets routed clean in 2.6 minutes. The earlier trial on branch
eco-near, whose last round found no marker in its first pass, ran in the
same session as the rounds before it, so it did not test what it meant to.

Check 2 of a2babfc, by rule and layer, for the markers that name a net
routed here: corner spacing M2 125, M3 261, M4 2; end-of-line keep-out M2
28, M3 17, M4 3, M5 15; end-of-line spacing M3 2, M4 1, M5 5; plain spacing
M2 7, M3 5, M5 5; minimum width M2 1, M3 1. These are the kinds of r18's
sign-off markers, so keeping the held nets' patches removed few of them:
the router does not hold its new wires, and the patches it puts on them, to
these rules against held special wiring. Freeing the held nets near such a
marker as well would have sent about 25 nets per marker back, each of which
can make another; 2a0e549 sends back the two nets alone.

Run r19, commit 4c2866c
-----------------------

The stage in sessions (``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``,
stopped in the final report once the stage was read):

=====  ===========================  ==========  =======  ==============  ==================
Round  Nets without wiring (near)   Router      Peak     Router markers  Checker markers on
                                    time                                 nets routed here
=====  ===========================  ==========  =======  ==============  ==================
1      320 (2,362 near new cells)   26.5 min    23.7 GB  15              not run
2      10 (132)                     4.5 min     7.1 GB   0               535 of 1,437
3      805 (57)                     2.8 min     5.7 GB   0               9 of 900
4      864 (1)                      2.9 min     5.2 GB   0               2 of 893
5      863                          1.6 min     4.5 GB   0               0 of 891
=====  ===========================  ==========  =======  ==============  ==================

The falling count is not a result. Holding a net clears its route guides
(the router stops, DRT-0153, on a special net that has guides), and a net
that was held in an earlier round and is then sent back has none, so the
router leaves it unrouted without a message. After round 5, 862 of the
3,227 nets routed here had no wiring and no guide (read from
5_4_eco_work.odb by hand); the checker finds no spacing marker on a net
without wires. Round 2's 132 nearby nets and four of its ten nets had been
held in round 1 too. The checker's 535 markers after round 2 are the real
figure for one routed round with the held nets' patches kept (r18: 563 at
sign-off).

The stage is set back to one round (``PKTZ_ECO_ROUTE_ROUNDS`` = 1) until a
held net's guides are kept for a later round, for example by writing the
global route's guides after the repair and giving a net sent back its own
again. Its block is then r18's kind: no net unrouted, the router's 15 markers
of round 1 left, and the checker's spacing markers against held wiring left
for sign-off to find. Sign-off did not run on any block of this record.

What was not done
-----------------

- The router's blindness to corner and end-of-line spacing against special
  wiring was read from its results, not traced in its source; the rounds
  work round it with the router's own checker.
- The margins (0.5 um at new cells, 0.75 um at router markers, none at
  checker markers) were set from the trials above, not from a sweep.
- The fix for the lost guides was not written or run, and the rounds after
  the first were not judged with every net routed.
- The other way round the router's blindness, keeping the held nets near
  the nets being routed as ordinary nets with their wiring in a fresh
  session, was not tried.
- The narrow outline's router did not run: the machine's memory went to
  these rounds.
