Runs r24 and r25: the repair stage's slew sizing and the first outline's sign-off
==================================================================================

Run r24 (commit 8c62058) is ``make signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` in the build folder that run r23 left. The stage
manifests from synthesis through routing matched, so it started at the
repair stage on r23's routed block (r23_hold_under_clock_derate.rst) and
ran the repair, the final stage, the hand-off views and sign-off. Run r25
(commit f1ec408) is the same command after sign-off's pending list was
emptied; every stage manifest matched, so it ran only the own checks,
sign-off and the views' read-back.

Cause and fix
-------------

r23's routed block had one data pin over the 320 ps slew limit at SS on
its extraction: ``_126075_/A`` at 328.57 ps. Its net (``net13898``) runs
92 um along one row from a BUFx2 (``place13899``) to one INVx1 and carries
32.3 fF of wire. The repair stage's ``repair_design`` judges the nets it
would buffer by placement estimates and left this one as it was, so the
pin stayed over the limit. Read on r23's routed block with its extraction
(a scratch session): the BUFx2's output slew is 161.9 ps and the wire takes
it to 293 ps falling at the load; with the driver sized to BUFx3,
BUFx4f, BUFx6f or BUFx12f no pin is over the limit.

Commit 8c62058 gives the repair stage (flow/eco.tcl) a step after its
slew repair: it reads the pins still over their slew limit from
``report_check_types`` at each corner (a line of another form stops the
stage) and gives each pin's driver the smallest cell of its family and Vt,
outside the cells the flow may not use, that clears the pin on the
extracted wire. Its log in r24::

    ECO: slew pin _126075_/A: driver place13899 BUFx2_ASAP7_75t_L sized to BUFx3_ASAP7_75t_L
    ECO: legalizing 7 cells around 88634 locked ones
    ECO: after repair, with the changed nets estimated
    ECO: slow setup   41.27 ps, hold   11.90 ps, hold TNS     0.00 ps
    ECO: fast setup  296.62 ps, hold   10.91 ps, hold TNS     0.00 ps
    ECO: 0 slew and 0 capacitance violations
    ECO: 14 nets to route again

``make check-eco-slew-parse`` (tests/eco/slew_parse.tcl, also a CI step)
takes the reader from flow/eco.tcl, feeds it a stubbed report, and expects
the violating pin from a good report and a stop on a line of another form;
with the stop replaced by a skip in a scratch copy of flow/eco.tcl, the
test failed ("a report with a line of another form passed").

Run r24's stages
----------------

==================  ===========  ===========  =====================================
Stage               Time         Peak         Result
==================  ===========  ===========  =====================================
synthesis to        --           --           unchanged (stage manifests of r23)
routing
repair after        2 h 52 min   25.0 GB      1 driver sized, 3 buffers from the
routing                                       slew repair and 3 hold buffers; 14
                                              nets routed in round 1 (50.8 min),
                                              then 3 nets again in each of rounds
                                              2 to 6 (12 to 21 min each)
final               6.8 min      --           6_final.odb, GDS
views               13.6 min     --           hand-off views at SS, TT and FF
sign-off            25.2 min     --           SIGNOFF FAIL, routing and drc only
                                              (below)
==================  ===========  ===========  =====================================

Each of the repair's rounds left no router violation. Its own check after
each round, the router's checker on the whole block, read the same 1,031
markers, 5 of them on the nets routed here (three nets: ``_015742_``,
``_018984_`` and ``_019028_``), so each next round routed those three nets
again to the same result, until the round limit of 6. The checker's 1,031
markers lie on the held nets (682 Lef58EolKeepOut, 156 Metal Spacing, 87
Lef58SpacingEndOfLine, 69 Corner Spacing, 37 Min Width) and sign-off's
routing and DRC checks found none of them (below); why the checker and
sign-off differ on these was not read. Rounds 2 to 6 cost about 84
minutes and changed nothing that sign-off judges.

Sign-off of r24
~~~~~~~~~~~~~~~

Every check passed except routing and drc, and those two failed only on
the pending list: each of r18's 17 rows (14 routing rules and 3 DRC rules)
read "nothing fails under the pending row ...: remove the row". The own
checks (final floorplan, scan shift of the final netlist, four-state reset,
each with its bad case, and the views' read-back and its bad case) passed,
8 of 8. Commit f1ec408 empties signoff/pending.

Run r25: sign-off
-----------------

Sign-off of r24's final block, from build/signoff/pktz of run r25:

::

    SIGNOFF PASS pktz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, among them slack (36 of 36 items), routing (5 of 5),
drc (3 of 3, 0 markers on the deck's 116 sampled windows; the 60,510
markers of the 14 rules that stock blocks break too are not judged by it),
lvs, ir, electrical, clocks, crossings, equiv, bench, gatesim, coverage and
mutants. The register clock edge at TT reads 53.818 ps (at most 60, at
u_rotator.lanes[7]), and port register skew on core_clk 38.9 ps at SS (at
most 47.05), 30.6 at TT and 27.3 at FF.

The worst setup and hold path of each mode and corner, read from
sign-off's timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt):

=====  ======  =====  =========  ==================================================
Mode   Corner  Check  Slack      Path (start to end)
=====  ======  =====  =========  ==================================================
func   SS      setup  +41.3 ps   u_ingress.skid_ctrl[0][12] to
                                 u_ingress.line_left[76]
func   SS      hold   +12.0 ps   g_bank[3].u_slice.u_sram.u_macro to
                                 u_crossbar.g_mouth[3].data_q[50]
func   TT      setup  +211.3 ps  m_packet_tready to
                                 u_output.g_entry[2].u_clock_gate.u_icg
func   TT      hold   +18.4 ps   g_bank[0].u_slice.g_back[2].row_q[1] to
                                 g_bank[0].u_slice.g_back[2].row_q[5]
func   FF      setup  +290.2 ps  m_packet_tready to
                                 u_output.g_entry[7].u_clock_gate.u_icg
func   FF      hold   +10.9 ps   u_addr_gen.rd_row[56] to u_addr_gen.rd_row[60]
shift  SS      setup  +110.2 ps  core_rst_n to
                                 u_config.g_stream[1].u_ts_gate.u_icg
shift  SS      hold   +12.0 ps   g_bank[3].u_slice.u_sram.u_macro to
                                 u_crossbar.g_mouth[3].data_q[50]
shift  TT      setup  +303.8 ps  core_rst_n to
                                 u_config.g_stream[4].u_seq_gate.u_icg
shift  TT      hold   +18.4 ps   g_bank[0].u_slice.g_back[2].row_q[1] to
                                 g_bank[0].u_slice.g_back[2].row_q[5]
shift  FF      setup  +406.5 ps  core_rst_n to
                                 u_config.g_stream[4].u_seq_gate.u_icg
shift  FF      hold   +10.9 ps   u_addr_gen.rd_row[56] to u_addr_gen.rd_row[60]
=====  ======  =====  =========  ==================================================

Register names are given without their cell suffix (``$_DFF_P_`` and the
like). Other figures of the run (runs/signoff.csv): 90,833 routed instances
(90,817 cells and 16 macros; the own final check), wire 1,233,237 um with
1,111,642 vias on M2 to M7, router violations 0, DRC violations 0 on the
deck's sampled windows, static IR drop 1.11% on VDD and 1.01% on VSS,
port register skew 38.9 ps, clock latency 404.6 ps, power 124.4 mW (96.2
of it the SRAMs' stated power) on the sign-off workload.

Against r23's extraction under the flow constraints (setup +41.27 ps at
SS, hold +11.90 ps at SS and +6.51 at FF), sign-off reads setup +41.3 ps
and hold +12.0 and +10.9 ps: the FF hold gain is the repair stage's 3 hold
buffers.

The router's summary (the route stage of run r23, whose database r24 and
r25 used unchanged) and the antenna check after it::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1233596 um.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Elapsed time: 2:07:57[h:]min:sec. CPU time: user 83012.41 sys 1680.34 (1103%). Peak memory: 31925720KB.

The repair stage's antenna check after its last round found 0 net and 0
pin violations.

.. image:: r24_final.png
   :width: 630

r24's final block (6_final.odb) in the routing view, written by
scripts/save_image.tcl.

The restart by stage content, as run r25 shows it: with only
signoff/pending changed, ``make signoff`` printed "unchanged" for every
stage from synthesis to the views and ran only the own checks, sign-off and
the read-back.
