Run r29: port register leaves delayed, and the repair's second pass
===================================================================

Run r29 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` at
commit 02ccbd1 in the build folder of run r28
(r28_mended_rtl_first_layout.rst). The stage manifests from synthesis
through routing matched, so it started at the repair after routing on r28's
routed block. It ran the repair, its second pass,
the final stage (11.0 min), the views (20.7 min), the own checks and
sign-off::

    SIGNOFF FAIL pktz (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing item is clock pin slew at TT: 61.8 ps against 60 on one
pin, ``g_bank[15].u_slice.g_back[1].data_q[35]`` CLK (slew/func/TT and
slew/shift/TT), a bank register that no repair step touched; its cause was
not read. Every other check passed: slack 36 of 36 (setup +26.3 ps at SS;
hold +32.5 SS, +18.8 TT, +10.6 FF), port register skew 40.5 ps at SS
(limit 47.05), routing, drc, lvs, ir (VDD 1.22%, VSS 1.06%), electrical,
bench, gatesim, coverage, mutants, equiv and the rest; the own final check
passed (93,053 cells and 16 macros, SLVT 5.5%), and so did scan shift and
four-state reset with their bad cases. runs/signoff.csv holds its figures.

Repair after routing
--------------------

The stage read r28's routed block on its extraction under the flow
constraints as before (setup +25.76 ps at SS, hold +32.49 ps at SS and
+9.76 ps at FF, four data pins over the slew limit) and found 58 port
registers of core_clk more than 40 ps before the mean of 448.6 ps at SS, on
ten leaves of the output FIFO's gated tree. It put one BUFx2 in front of
each leaf's driver; on the estimate of the new nets each leaf moved 7.5 to
17.1 ps later, and every leaf's port registers then lay within 40 ps, so no
leaf took a second buffer::

    ECO: leaf clkbuf_leaf_split_net_179 of core_clk delayed by 1 buffers, the last 17.1 ps: its 3 port registers at -36.4 to -36.3 ps off the mean, bound 40.0
    ECO: leaf clknet_leaf_4_u_output.out_clk of core_clk delayed by 1 buffers, the last 15.9 ps: its 30 port registers at -26.8 to -22.1 ps off the mean, bound 40.0
    ECO: 10 delay buffers put in front of 10 leaves

After its repair (6 more cells for slew and hold) it read, with the changed
nets estimated, setup +25.76 ps and hold +32.49 ps at SS, hold +10.71 ps at
FF, no slew or capacitance violation, and port registers of core_clk at
-39.2 to +30.4 ps from the mean. 16 cells added, 24 nets routed again.

===========  ===========  ===========  =====================================
Round        Time         Peak         Result
===========  ===========  ===========  =====================================
1            42.5 min     32.3 GB      24 nets and 357 held nets near the
                                       new cells; 0 router violations; the
                                       checker 1,106 markers, 17 on nets
                                       routed here
2            21.2 min     23.4 GB      10 nets; checker 1,097 markers, 8 on
                                       nets routed here
3            5.5 min      10.3 GB      2 nets; checker 1,093, 4 on nets
                                       routed here
4            5.0 min      9.8 GB       1 net (a clock leaf of the output
                                       FIFO); the checker found round 3's
                                       markers, so the rounds stopped
===========  ===========  ===========  =====================================

The router ran at twelve threads (r28's round 1 took 56.8 min at eight).
The stage took 100.5 minutes. The 1,093 markers of the router's checker lie
on held nets, as in runs r24 and r28, where sign-off's routing and DRC
checks found none.

Second pass
-----------

The second pass (stage mend) read the repaired block on its own extraction
under the flow constraints::

    ECO: slow setup   26.25 ps, hold   31.64 ps, hold TNS     0.00 ps
    ECO: fast setup  277.89 ps, hold    9.83 ps, hold TNS     0.00 ps
    ECO: 0 slew and 0 capacitance violations

So on the routed wires the first pass met setup, hold at both corners and
slew (r28's repair had left hold at FF at -2.4 ps on its routed wires). It
found three more leaves of the same tree whose port registers lay 40.1 to
42.2 ps before the mean, beyond the repair's 40 ps (4.25% of the period)
though within sign-off's 47.05 ps: on r28's block they had lain 36 to 38 ps
before it, and the leaves delayed in the first pass had moved the routed
clock tree. It delayed each of the three by one BUFx2 (9.9 to 15.6 ps) and
read, with the changed nets estimated, setup +26.25 ps, hold +32.49 ps at
SS and +10.62 ps at FF, and port registers of core_clk at -39.8 to +30.4
ps from the mean, with 5 nets to route. Its rounds took 8.1, 7.0 and 5.0
minutes (peak 13.2 GB) and stopped when round 3's checker found round 2's
1,093 markers, 4 of them on the 76 nets routed again; the second pass took
42.5 minutes. The final stage (11.0 min) read setup +26.25 ps and hold
+10.62 ps under the flow constraints.

.. image:: r29_final.png
   :width: 630

r29's final block (6_final.odb) in the routing view, written by
scripts/save_image.tcl.

``make narrow-netlist``'s script, run on r29's final block into a scratch
file, wrote the same netlist, byte for byte, as from r28's, so the narrow
stages built from r28's (run r30) stand for r29's as well.
