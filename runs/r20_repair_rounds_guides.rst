Repair rounds with the route guides kept, and held nets kept as FIXED wiring
============================================================================

Runs r20 and r21 continue the repair stage on the routed block (``make
eco``) from run r19: both start from run r16's routed block, whose stages
from synthesis to the router are unchanged (stage manifests), and both run
at eight threads. Both repairs added the same 160 hold buffers as r18 (fast
hold -20.55 ps before, +10.05 ps after, on the repair's estimate) and
changed 320 nets.

Run r20, commit 69dce71
-----------------------

Commit 69dce71 gives every held net its route guides back with its wiring
(they are saved before the net is held and created again on release), and
a round now stops on a net to route that has no guide, or that the router
left without wiring. A trial on 3,000 nets of the repair's global route gave
back the same 23,555 guides. The stage ran with six rounds in
``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``:

=====  ===========================  ==========  =======  ==============  ==================
Round  Nets without wiring (near)   Router      Peak     Router markers  Checker markers on
                                    time                                 nets routed here
=====  ===========================  ==========  =======  ==============  ==================
1      320 (2,362 near new cells)   27.9 min    25.4 GB  15              not run
2      10 (132)                     6.3 min     10.5 GB  0               550 of 1,452
3      732 (57)                     19.9 min    24.9 GB  10              not run
4      6 (76)                       5.4 min     10.4 GB  0               368 of 1,258
5      463 (41)                     20.0 min    23.4 GB  12              not run
6      12 (215)                     9.1 min     14.4 GB  0               478 of 1,360
=====  ===========================  ==========  =======  ==============  ==================

Each check took 3.5 to 3.8 minutes at 15.5 GB. No net was left without
wiring in any round, so the lost-guide fault of r19 is gone; but the rounds
do not converge. Round 3 routed the 732 nets of check 2's markers again and
check 4 still found 368 markers on the nets routed here; after round 6 it
found 478, against 550 after round 2. In all 3,734 nets were routed again.
A round whose router ended with markers ran no check, so every other round
was one of a few nets; the loop now checks after every round (below).

Of check 2's 550 markers on nets routed here, 424 were corner spacing
between one net routed here and one held net (M3 and M2), 84 end-of-line
keep-out naming a single net, 24 plain spacing naming a single net, 10
end-of-line spacing, 5 corner spacing between two nets routed here, 2
minimum width and 1 end-of-line keep-out between two nets. The marked
corners sit at via enclosures and patches of the two nets (eight markers
read shape by shape in 5_4_eco_work.odb after round 4): the router keeps
its new wires clear of held special wiring by plain spacing, but not by
corner spacing (ASAP7 M2 and M3: 20 nm between convex corners).

Its sign-off was stopped for memory while run r21's first round ran
beside it (107 MB free at one point). By then these checks had passed: lock, size, placement, grid,
structure, design, equiv, macros, crossings, lvs, bench, coverage, power,
parasitics, electrical, slack (36 of 36, both modes, every corner),
corners, gatesim and ir, with the project's own final-floorplan, scan-shift
and four-state checks and their bad cases. Routing and DRC had not
finished, so no figure of r20 is recorded in runs/signoff.csv. Read from
sign-off's timing reports of r20 (worst slack in each report): setup +53.7,
+214.3 and +291.0 ps in func and +105.6, +302.2 and +406.3 ps in shift at SS,
TT and FF; hold +13.3, +17.5 and +9.3 ps at SS, TT and FF in both modes.
The worst setup path in func at SS runs from ``u_ingress.wr_push[7]`` to
``u_ingress.row[21]`` (+53.7 ps); the worst hold path at FF, in both modes,
from ``u_crossbar.g_mouth[0].data_q[33]`` through five buffers to the scan
input of ``g_bank[6].u_slice.head_data[26]`` (+9.3 ps); the worst setup path
in shift at SS from ``core_rst_n`` to the clock gate of stream 1's
timestamp (+105.6 ps).

.. image:: r20_routed.png
   :width: 630

r20's final block (6_final.odb) in the routing view: no change from r18 can
be seen at this scale, since the repair moves 160 buffers and 3,734 nets.

Trial: held nets near the router as FIXED wiring
------------------------------------------------

The router reads an ordinary net whose wiring is marked FIXED as a net it
must not change (``io::Parser::updateNetRouting`` sets the net fixed from
the wire's type), and checks its own wires against that net's shapes as
against any other net. On round 4's block, the 51 nets of check 4's
markers left of x = 40 um were routed again with every net with a pin left
of x = 43 um (13,259 nets) held as FIXED wiring and the rest as special
wiring, for two passes at eight threads (22.4 minutes, 18.6 GB):

=====================================  ================  ==================
Markers left of x = 40 um              before (check 4)  after the trial
=====================================  ================  ==================
all                                    87                73
on the 51 nets routed                  45                31
  corner spacing                       30                0
  end-of-line keep-out, one net        10                21
  shorts                               0                 4
  other                                5                 6
=====================================  ================  ==================

The corner spacing markers went, and none of the FIXED nets changed. The
router had 21 markers left after its two passes (the shorts among them), so
the other counts are not settled. The trial's script and reports are not
part of the project; the stage's own version of it follows.

Run r21
-------

Run r21 is the repair stage of commit 5f6d83e alone (``make do-eco`` with
``FLOW_WORK`` in a build folder of its own, holding copies of r16's routed
and filled blocks), beside r20's sign-off and then alone: held nets with
wiring in a 2 um tile crossed by a route guide of a net without wiring, or
in a release area, were held as FIXED wiring, and the checker ran after
every round.

=====  ===========================  ==========  =======  ==============  ==================
Round  Nets without wiring (near;   Router      Peak     Router markers  Checker markers on
       FIXED)                       time                                 nets routed here
=====  ===========================  ==========  =======  ==============  ==================
1      320 (2,362; 11,918 FIXED)    64.5 min    28.7 GB  12              336 of 1,239
2      443 (112; 62,047)            95.2 min    32.3 GB  0               69 of 973
=====  ===========================  ==========  =======  ==============  ==================

The router's first pass counted 7,432 violations (4,549 with every held net
special), as it now sees its new wires against the FIXED nets, and its last
pass 12. The check after round 1 found 336 markers on nets routed here
against 550 after round 2 of r20; 237 of them were still corner spacing,
and every one of those was on a net freed near a new cell (2,362 nets),
none on the 320 changed nets. Only the changed nets' guides had chosen the
FIXED nets, so the freed nets ran past special wiring. Commit 2554c55
counts the guides of every net to route, freed ones included, on the
guide's routing level and the levels next to it; on r20's block and state
(560 nets sent back) its holding and release, run without the router, gave
53,818 FIXED and 34,646 special nets and every net back unchanged. It has
not run with the router.

Round 2 held 62,047 nets as FIXED, since the guides of its 443 nets cross
much of the block; its router counted 3,910 violations after its first pass
and none after its last, and the check (5.8 minutes) found 69 markers on
nets routed here, against 336 after round 1: 37 end-of-line keep-out, 10
plain spacing, 4 end-of-line spacing and 2 minimum width markers that name a
single net, 5 corner spacing and 1 end-of-line keep-out marker between two
nets. The single-net kinds, whose other shape is no net's wiring, are now
most of what is left; they were not read shape by shape. Round 3 was
stopped at its start for lack of time, so r21 has no final block.

``make check-eco-bad`` (5f6d83e, on r20's block and state): with one net to
route stripped of its wiring and guides the round stopped before the router
("1 nets to route in round bad have no route guide"), and with a net of no
pin and one guide added to the nets to route it stopped after the router
("round bad left 1 of its nets without wiring"), 7.5 minutes at 13.3 GB.

Hold at FF before the repair
----------------------------

The repair exists for hold at FF on the routed block. Read from r16's
routed block with its extraction (5_2_route.odb, 5_4_eco_routed.spef, the
flow constraints), 27 endpoints miss hold at FF, worst -20.55 ps:

- 14 data registers of bank 7's second back register (``g_bank[7].u_slice.
  g_back[1].data_q``), fed from the ingress write data through one buffer
  and one inverter, worst -20.55 ps;
- 16 head tag and head row registers of bank 6, worst -13.99 ps;
- bank 12's SRAM macro, -10.82 ps.

On the worst path the launch register's clock arrives at 257.8 ps and the
capture register's at 364.0 ps: 106 ps of skew between the ingress and the
bank's gated registers, which the hold repair before routing covered with
its 10 ps margin on the global route's estimate and the routed wiring did
not. The capture clock's last step, from the gated tree's buffer
``clkbuf_2_1_0_g_bank[7].u_slice.g_back[1].u_gate.gated_clk`` (at 150.7,
117.7 um) to the leaf copy ``clkbuf_leaf_split_144`` (at 108.2, 169.3 um),
takes 107.8 ps at FF: that buffer's net has 195.4 um of routed wire to seven
loads, five of them leaf copies made by the clock tree stage's leaf split
(flow/clock_util.tcl), which feeds each copy from the split leaf's own input
net and places it among its sinks, so the parent net stretches to every
copy. The leaf copy's own net is 14.5 um to five registers. Shortening such
parent nets where the tree is built (a copy fed near its parent, or a
buffer on the long parent net, then the tree balanced again) would take the
skew, and with it the routed block's hold misses, at their cause; that
needs a new clock tree, global route and route (about 3.5 hours) and was
not run. Read with OpenROAD on 5_2_route.odb and the repair's extraction,
under the flow constraints at FF. On r16's clock tree database (placement
estimate, FF) the same two steps take 51.4 and 83.3 ps (routed: 107.8 and
104.3 ps), and the capture clock of the worst path comes 27 ps after the
launch clock instead of 106 ps: the routed wiring of these long clock nets
adds most of the skew.

One trial at the clock tree stage, in a separate build folder from r16's
placement, buffered every clock net above the leaves longer than 60 um
after the leaf drivers had moved (``repair_clock_nets -max_wire_length
60``, 93 buffers on 62 nets; the scan reorder's clock-root walk had to
follow deeper trees, 16 levels to 64). It made the tree worse on the
placement estimate: gated registers at SS from 392.9 to 518.8 ps (r16:
376.1 to 468.3 ps), ungated from 408.6 to 470.1 ps (r16: 386.5 to 445.5),
and 3,195 hold buffers at the clock tree's repair (r16: 2,700). It was
stopped there and not kept; a fix must balance the copies it moves away
from their parent, not only buffer the long nets.
