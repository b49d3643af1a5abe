Run r31: clock leaf split, SIGNOFF PASS of the first outline
============================================================

Run r31 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` at
commit 7450182 in the build folder of runs r28 and r29
(r28_mended_rtl_first_layout.rst, r29_port_leaf_delays.rst). The stage
manifests from synthesis through routing matched, so it started at the
repair after routing on r28's routed block, ran the repair (5,978 s), its
second pass (1,949 s), the final stage (537 s), the views (1,005 s), the
own checks and sign-off (1,832 s at twelve jobs)::

    SIGNOFF PASS pktz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed before it (final check: 93,054 cells and 16 macros,
1.08 times the plan's estimate, SLVT 5.5%; scan shift and four-state reset
with their bad cases) and the hand-off read-back after it (13 of 13), with
its bad case. runs/signoff.csv holds its figures.

What changed
------------

Run r29's sign-off failed only on clock pin slew at TT: 61.8 ps against 60
on ``g_bank[15].u_slice.g_back[1].data_q[35]`` CLK. Read on r29's final
block with sign-off's extraction: the leaf
``clknet_3_4_0_g_bank[15].u_slice.g_back[1].u_gate.gated_clk`` is driven by
a BUFx12 beside seven of its registers (slew 17.8 to 21.0 ps at TT), and
reaches that register and the tree builder's dummy load clkload895, 44 um
west, over a 39 um M2 run along the core's lower edge and two M3 risers;
the M2 run is 1.16 kohm of the 2.3 kohm to that end. At SS the pin read
66.5 ps; the next clock pins read 51.1 ps at SS and 45.3 ps at TT.

Commit 7450182 adds flow/eco_clock_slew.tcl to the repair after routing:
a leaf with a clock pin over 55 ps at SS on the routed extraction
(PKTZ_ECO_CLOCK_SLEW) gets a BUFx4 in the middle of its loads over that
limit. In this run's first pass it found that leaf alone::

    ECO: clock pin g_bank[15].u_slice.g_back[1].data_q[35]$_DFF_P_/CLK at 66.5 ps at SS, limit 55.0: leaf clknet_3_4_0_g_bank\[15\].u_slice.g_back\[1\].u_gate.gated_clk driven by clkbuf_3_4_0_g_bank\[15\].u_slice.g_back\[1\].u_gate.gated_clk
    ECO: split leaves, estimated: clkload895/A at 16.1 ps at SS
    ECO: split leaves, estimated: g_bank\[15\].u_slice.g_back\[1\].data_q\[35\]$_DFF_P_/CLK at 16.1 ps at SS

The rest of the first pass did what r29's did: ten leaves of the output
FIFO's gated tree delayed by one BUFx2 each (7.5 to 17.1 ps), 17 cells
added, 26 nets routed again. Its rounds:

=====  ==========  ========  ===============================================
Round  Time        Peak      Result
=====  ==========  ========  ===============================================
1      44.0 min    32.3 GB   26 nets and 387 held nets near the new cells;
                             0 router violations; checker 1,109 markers,
                             20 on nets routed here
2      21.0 min    24.5 GB   11 nets; checker 1,106, 17 on nets routed here
3      13.9 min    22.2 GB   5 nets; checker found round 2's markers, so the
                             rounds stopped
=====  ==========  ========  ===============================================

The second pass read the repaired block on its own extraction: setup
+26.25 ps and hold +31.64 ps at SS, hold +9.82 ps at FF, no slew or
capacitance violation, and no clock pin over 55 ps at SS (``0 leaves to
split``). As in r29 it delayed three more leaves of the output FIFO's tree
whose port registers lay just beyond the repair's 40 ps (9.9 to 15.6 ps
each), and routed 5 nets in three rounds (6.5, 5.2 and 3.9 min, peak
13.3 GB); its checker's last 4 markers lay on nets routed there, and
sign-off's routing and DRC checks found none. The final stage read worst
setup +26.25 ps under the flow constraints.

Sign-off figures
----------------

==============================  =========================================
Item                            Run r31
==============================  =========================================
setup, SS                       +26.3 ps (u_ingress.skid_ctrl to
                                u_ingress.line_left)
hold                            +32.5 ps SS, +18.8 ps TT, +10.6 ps FF
register clock pin slew, TT     45.3 ps at worst (at most 60), 0 of
                                20,467 over
port register skew, core_clk    40.5 ps at SS (at most 47.05)
data slew                       0 pins over; worst 306 ps at a clock
                                buffer input (clkbuf_leaf_split_147/A,
                                at most 320)
static IR drop                  VDD 1.22%, VSS 1.06%
power                           140.7 mW (97.4 mW in the SRAMs)
routing                         1,226,945 um, 1,111,097 vias, M2 to M7,
                                0 router violations
DRC, LVS                        0 markers; clean
==============================  =========================================

.. image:: r31_final.png
   :width: 630

r31's final block (6_final.odb) in the routing view, written by
scripts/save_image.tcl.
