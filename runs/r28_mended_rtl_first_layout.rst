Run r28: the first outline from the mended RTL
==============================================

Run r28 is ``make views`` at commit 5ccd8c2 (the raster ingress mend: a
bank group being pushed takes the next beat when each of its queues has two
entries free), from an empty build folder on a new machine, then ``make
signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` at commit c2456af, whose
later commits changed only the bench, the model and documents, so every
stage from synthesis to the views read "unchanged". The sign-off ran beside
the narrow outline's clock tree and global route stages, which is why it
had six jobs.

Stages
------

==================  ===========  ===========  =====================================
Stage               Time         Peak         Result
==================  ===========  ===========  =====================================
synthesis           1.6 min      0.7 GB       78,206 cells (sign-off's count)
floorplan           1.4 min      1.0 GB
placement           9.4 min      1.9 GB
clock tree          10.1 min     2.5 GB       316 ungated leaf buffers; ungated
                                              registers 399.1 to 489.3 ps at SS
                                              (mean 445.9)
global route        102 min      3.9 GB       no overflow, 34.11% of the
                                              resources, 1,415,505 um on the
                                              estimate; the derated hold repair
                                              took most of the time
route               102 min      32.4 GB      0 violations after the stubborn
                                              tiles passes (router 1 h 41 min at
                                              twelve threads), 1,227,316 um,
                                              1,111,047 vias; antenna clean
repair after        108 min      31.0 GB      51 port registers moved, 7 left
routing                                       (below); 9 cells added, 5 clock
                                              buffers removed; 30 nets routed in
                                              round 1 (56.8 min at eight
                                              threads), rounds 2 and 3 on 4 and
                                              2 clock nets; the rounds stopped
                                              when round 3's checker found round
                                              2's markers
final               7.4 min      5.0 GB       6_final.odb, GDS
views               13.9 min     --           hand-off views at SS, TT and FF
sign-off            43 min       --           SIGNOFF FAIL, slack and clocks
==================  ===========  ===========  =====================================

The repair stage read the routed block's extraction under the flow
constraints before its repair as setup +25.76 ps at SS, hold +32.49 ps at
SS and +9.76 ps at FF, four data pins over the slew limit, and 58 registers
at the ports of core_clk more than 40 ps (4.25% of the period) before its
mean arrival of 448.6 ps at SS, all output registers of ``m_packet_tdata``
on ten leaves of the output FIFO's gated clock. The gated tree arrives
early as a whole: its leaves' registers lay 33 to 54 ps before the mean.
The stage moved 51 of them onto other leaves of the same branch whose
registers lay 32 to 38 ps before the mean, and left 7 with no such leaf
within 30 um. After its repair, with the moved clock pins' nets on
placement estimates, it read hold +10.71 ps at FF.

Sign-off
--------

From build/signoff/pktz of the run::

    SIGNOFF FAIL pktz (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing items:

- hold/func/FF and hold/shift/FF: -2.4 ps, one endpoint, the scan path
  from ``u_output.m_packet_tdata[122]`` QN to ``u_output.m_packet_tdata[144]``
  SI. Register 144 was one of the moved ones: on the routed wires its new
  leaf gives it a later clock than the repair's estimate did.
- port_skew/func/SS/core_clk: 55.5 ps against 47.05, 7 of 597 port
  registers over, worst ``u_output.m_packet_tdata[147]`` at 393.1 ps against
  the mean of 448.6 ps (TT 40.2 and FF 32.3 ps pass).
- slew/func/TT and slew/shift/TT (clock pins): 63.3 ps against 60, six
  clock pins, worst ``u_output.m_packet_tdata[94]``: the leaves that took the
  moved registers drive more load than the tree builder gave them.

Every other check passed: bench (17 of 17; ``beat_rate_pct`` 95.28 and
``packet_cycles`` 39 at worst over the workload run's six cases), gatesim,
coverage, mutants, equiv, rtl, crossings, routing (0 opens, 0 shorts, 0
violations), drc (0 on the deck's sampled windows), lvs, grid, ir (VDD
1.22%, VSS 1.06%), electrical, power, sdc, exceptions, constrained,
placement, macros and the rest. The own checks passed, 8 of 8, and so did
the read-back of the hand-off views.

The worst setup and hold path of each mode and corner, read from
sign-off's timing reports:

=====  ======  =====  =========  ==================================================
Mode   Corner  Check  Slack      Path (start to end)
=====  ======  =====  =========  ==================================================
func   SS      setup  +26.3 ps   u_ingress.skid_ctrl[0][11] to
                                 u_ingress.line_left[21]
func   SS      hold   +17.0 ps   u_output.m_packet_tdata[122] to
                                 u_output.m_packet_tdata[144]
func   TT      setup  +188.8 ps  s_raster_tdata[247] to u_ingress.in_data[247]
func   TT      hold   +5.2 ps    u_output.m_packet_tdata[122] to
                                 u_output.m_packet_tdata[144]
func   FF      setup  +271.6 ps  s_raster_tdata[64] to u_ingress.in_data[64]
func   FF      hold   -2.4 ps    u_output.m_packet_tdata[122] to
                                 u_output.m_packet_tdata[144]
shift  SS      setup  +171.5 ps  core_rst_n to u_ingress.row[5]
shift  any     hold   as func
=====  ======  =====  =========  ==================================================

Other figures: 78,206 cells after synthesis, wire 1,227,003 um with
1,111,159 vias, power 140.6 mW on the sign-off workload (97.4 mW of it the
SRAMs' stated power; the window is now the whole-lines case's, 28,895 to
31,247 ns; r25's sign-off configuration set no window), and clock latency
448.6 ps at SS.

What changed for the next run
-----------------------------

Commit 02ccbd1 takes out the moves. The repair now puts a buffer (BUFx2)
in front of the driver of each leaf whose port registers arrive more than
4.25% of the period before the mean, and another while the leaf is still
early, at most three (flow/eco_ports.tcl); no leaf takes new load. Tried
on r28's routed block in a scratch folder, it put one buffer on each of the
ten leaves, which delayed them by 7.5 to 17.1 ps, and read the port
registers of core_clk at -39.2 to +30.4 ps from the mean at SS on the
estimate, with 24 nets to route. A new stage, mend, runs the whole repair
once more on the repaired block's own extraction, so that what the first
pass judged on estimates (here the moved clock pins) is judged again on
routed wires; it passes the block on when there is nothing to repair. Run
r29 is that build.
